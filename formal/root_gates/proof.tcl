# One root gate proof, written as an AIGER file for the model checker. PROOF_MODE is one of:
#   equivalence  the harness with its gate as designed against a copy with the gate held open
#   designed     the harness's invariants, asserted on the unit with its gate as designed
#   open         the same with the gate held open
#   contract     the harness's asserts, with every gate as designed
set rtl [exec python3 -c {import json; print(" ".join(json.load(open("designs/sbm_top.json"))["files"]))}]
set harness $::env(PROOF_HARNESS)
set work $::env(PROOF_WORK)
set mode $::env(PROOF_MODE)
set gate [expr {[info exists ::env(PROOF_GATE)] ? $::env(PROOF_GATE) : ""}]
set case [expr {[info exists ::env(PROOF_CASE)] ? $::env(PROOF_CASE) : ""}]
set here formal/root_gates

set options {}
foreach module $::env(PROOF_CUT) {
  lappend options --blackboxed-module $module
}
foreach parameter [expr {[info exists ::env(PROOF_PARAMETERS)] ? $::env(PROOF_PARAMETERS) : ""}] {
  lappend options -G $parameter
}
if {$mode in {designed open}} {
  lappend options -G CHECK=1
}
if {$case ne ""} {
  set case_module [file rootname [file tail $case]]
  lappend options --top $case_module $case
}

# The gates stay cells until the copies are made
yosys read_slang --top $harness --top sbm_clock_gate --top open_clock_gate -j 1 -D SYNTHESIS \
  --ignore-timing --blackboxed-module sbm_clock_gate {*}$options {*}$rtl $here/cells.sv \
  $here/macros.sv $here/contracts.sv $here/invariants.sv $::env(PROOF_FILES)
foreach module $::env(PROOF_CUT) {
  yosys delete $harness/t:$module
}
yosys proc
yosys setundef -undriven -expose $harness
yosys opt_clean

# Copies
if {$mode eq "equivalence"} {
  yosys expose $harness/w:*.access_record*
  yosys copy $harness designed
  yosys copy $harness open
  yosys delete $harness
  yosys select -assert-count 1 open/$gate
  yosys chtype -set open_clock_gate open/$gate
  if {$case ne ""} {
    yosys chtype -set $case_module designed/$gate
  }
  set models {designed open}
} else {
  yosys delete -port $harness/o:*
  if {$mode eq "open"} {
    yosys select -assert-count 1 $harness/$gate
    yosys chtype -set open_clock_gate $harness/$gate
  }
  set models [list $harness]
}
yosys flatten {*}$models
yosys delete A:blackbox=0 {*}$models %% %n

# Clock gates to enables, then one global clock
yosys memory_collect
yosys memory_map
yosys opt_expr -mux_undef
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys async2sync
yosys chformal -lower
yosys formalff -clk2ff
yosys opt_clean

if {$mode eq "equivalence"} {
  yosys miter -equiv -flatten -make_assert -ignore_gold_x designed open miter
  yosys hierarchy -top miter
  yosys delete -port miter/o:*
  set top miter
} else {
  set top $harness
}
yosys opt -fast
yosys setundef -undriven -anyseq
yosys setundef -init -zero
yosys write_rtlil $work/model.il
yosys techmap
yosys opt -fast
yosys stat
yosys aigmap
yosys write_aiger -zinit -map $work/model.aim -ywmap $work/model.ywa $work/model.aig
