# Synthesis of the gmc blocks at the ASAP7 slow corner, with its settings from the environment
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries: LVT sequential cells first for the units, SLVT logic beside LVT, macros last
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef

# Every flop must have a scan twin with the same pins, so only DFFHQNx1 is left for
# plain flops, the reset synchronizers included, and the layout swaps it for SDFHx1.
# Scan flops and latches come from the layout, clock gates from the RTL.
# The small xp cells are barred as in the platform, for pin access.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASR*
  SDF* DHL* DLL*
}

# sources
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(SYNTH_LANES) -ignore_assertions {*}$::env(SYNTH_FILES)

# Stage registers keep their names, and the copies of the pipeline enable and of the
# per-image constants are equal registers by design, so none of them is merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Sign-off counts port budgets from the mean clock arrival at the registers, so the
# ports must not be credited with the depth of the clock tree here. A zero network
# latency makes every clock arrive at its registers at the edge.
set_clock_latency 0 [all_clocks]

# A build may name a goal other than the default balanced one, and an effort other
# than medium (tools/flow.mk).
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $::env(SYNTH_GOAL)]
}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend goal -effort $::env(SYNTH_EFFORT)
}
synthesize {*}$goal -stages $out/stages

write_netlist $out/gmc.v
file copy -force $::env(SYNTH_SDC) $out/gmc.sdc
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_results
