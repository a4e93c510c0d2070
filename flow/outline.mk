# Outline fixed at RTL freeze by flow/outline.tcl
# Standard cells 3311.0 um2 (22567 cells), macros 20943.0 um2, utilization 0.53
export DIE_AREA  = 0 0 155.628 306.990
export CORE_AREA = 2.160 2.160 153.468 304.830
