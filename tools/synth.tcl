# ============================================================================
# synth.tcl
# Synthesis of mdet at the slow corner
# ============================================================================
# Called by tools.mk as: gatesyn tools/synth.tcl
# with PLATFORM_DIR, RTL_FILES, SDC_FILE, SYNTH_DIR and THREADS in the
# environment.

set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set out_dir   $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first, so it sets the units and gives the flops and clock gates.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and SLVT stays out of the sequential cells.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# ============================================================================
# Design
# ============================================================================
# Registers keep their names and polarity, so that the register-level
# checks and the equivalence check can pair them with the RTL. Memories
# stay even where their data are never read.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimised across module borders, but each cell keeps the path
# of its module in its name, which the layout uses for regions and reports.
set_keep_hierarchy -all -across

read_rtl -top mdet {*}$::env(RTL_FILES)
link_design mdet

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An instantiated clock gate stays even where its enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ============================================================================
# Build
# ============================================================================
synthesize -stages $out_dir/stages

report_results
report_cell_usage
write_netlist -flat -paths $out_dir/mdet.v
