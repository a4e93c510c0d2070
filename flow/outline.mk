# Outline fixed at RTL freeze by flow/outline.tcl
# Standard cells 3186.9 um2 (20980 cells), macros 20943.0 um2, utilization 0.53
export DIE_AREA  = 0 0 155.250 306.180
export CORE_AREA = 2.160 2.160 153.090 304.020
