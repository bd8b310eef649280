# Scan enable buffering
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net
# alone, so the enable of every scan flop would stay on one unbuffered net.
# Free it for the design repair that follows; scan_enable_hold.tcl holds it
# again afterwards.
unset_case_analysis [get_ports scan_en]
