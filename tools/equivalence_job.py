#!/usr/bin/env python3
"""Write the equivalence checker's job for the placed netlist against the RTL reference."""
import sys

if len(sys.argv) < 3:
    sys.exit("usage: equivalence_job.py TOP LIB [LIB ...]")
top, libs = sys.argv[1], sys.argv[2:]
quoted = ", ".join(f"'{lib}'" for lib in libs)
print(f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/placed.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['inputs/stages']
budget_wall_s: 1800
report_json: 'report.json'""")
