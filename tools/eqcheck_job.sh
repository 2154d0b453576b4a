#!/bin/sh
# Job file of the equivalence checker: top, clock, port held at 0, threads, then libraries
top=$1 clock=$2 held=$3 threads=$4
shift 4
libraries=$(printf "'%s', " "$@" | sed 's/, $//')
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
clock: ['$clock']
constants: {$held: 0}
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
