# Flow settings that break the floorplan targets; check_floorplan.py must fail on them
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export QCMP_UTILIZATION  = 0.60
export QCMP_ASPECT       = 1.0
export QCMP_BUMP_PITCH   = 50.0
export QCMP_BUMP_PAD     = 16.0
