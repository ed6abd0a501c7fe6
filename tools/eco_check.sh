#!/bin/bash
# Equivalence of a patched netlist ($CANDIDATE) with the netlist synthesized from the changed RTL:
# tools/eco_check.sh GOLDEN WORK_DIR LIBERTY... Registers are paired by name, scan_en is held at 0
# and the scan outputs are taken off both. Exit 0 equal, 1 different (the differing points go to
# $CANDIDATE.points), anything else no answer. The checker refuses paths through links and inputs
# in its own folder, so it runs in the real folder with its inputs one below.
set -u
golden=$1
work=$(realpath -m "$2")
shift 2
threads=${THREADS:-4}
rm -rf "$work" && mkdir -p "$work/in" || exit 5
python3 tools/remove_ports.py "$golden" "$work/in/golden.v" scan_out ring_scan_out || exit 5
python3 tools/remove_ports.py "$CANDIDATE" "$work/in/candidate.v" scan_out ring_scan_out || exit 5
libraries=$(for library in "$@"; do printf "'%s', " "$(realpath "$library")"; done)
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'sbm_top'"
  echo "verilog_design2_top: 'sbm_top'"
  echo "liberty_files: [${libraries%, }]"
  echo "registers: paired"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
} > "$work/job.yaml"
cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' eqcheck.log > "$CANDIDATE.points"
grep -m 1 "Verdict:" eqcheck.log | sed 's/.*Verdict:/equivalence of the patch:/' | cut -c1-240
exit $status
