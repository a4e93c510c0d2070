# Outline fixed at RTL freeze by flow/outline.tcl
# Standard cells 3747.7 um2 (26606 cells), macros 20943.0 um2, utilization 0.53
export DIE_AREA  = 0 0 156.978 309.690
export CORE_AREA = 2.160 2.160 154.818 307.530
