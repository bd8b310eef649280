# Hold scan_en at 0 again, as the functional SDC does
set_case_analysis 0 [get_ports scan_en]
