# ============================================================================
# synth_mdet1200.tcl
# Synthesis of the 1.2 GHz grade of mdet at the slow corner
# ============================================================================
# Called by tools.mk as: gatesyn tools/synth_mdet1200.tcl, with the
# environment of tools/synth.tcl. Release 1.1's script, whose synthesize
# call is given high effort: gatesyn then also builds at medium effort and
# keeps the better (FLOW-047). At 833 ps it gave the base 17,810 um2 against
# 17,991 um2 at medium effort, and 15.3 ps of slack after global route
# against 11.1 ps (runs G5 and G2, runs/grade_1200.rst).

rename synthesize release_1_1_synthesize
proc synthesize {args} {
  release_1_1_synthesize -effort high {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
