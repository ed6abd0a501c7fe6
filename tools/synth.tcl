# gatesyn script: gatesyn tools/synth.tcl TOP FILE_LIST SDC MACROS OUT_DIR THREADS [BLOCKS BLOCK_LIBS]
# BLOCKS are hardened partitions, which stay instances of their own layout, timed by BLOCK_LIBS

lassign $argv top file_list sdc macros out_dir threads blocks block_libs
source flow/kit.tcl
set_thread_count $threads

# Libraries, slow corner, macros last
read_liberty [kit_cell_libs SS]
read_liberty [kit_macro_libs $macros]
if {[llength $block_libs]} {
  read_liberty $block_libs
}
set_dont_use $kit_dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, holding the RTL's value and not its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file
read_rtl -top $top {*}[concat {*}[lmap block $blocks { list -blackbox $block }]] {*}$sources
link_design $top

# Clock gates that the RTL instantiates
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
