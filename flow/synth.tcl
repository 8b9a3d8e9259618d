# Synthesis: the flow's own script, then the pass-through buffers that it inserts last are named
# after the nets they drive, and the netlist is written again.
#
# The flow's insbuf numbers those buffers in an order that differs from run to run of one RTL
# (150 to 170 buffers on the top-k compare trees' alias nets), and the netlist writer sorts cells
# by name, so each synthesis gave another netlist and placement another block (Kudus-HRS runs,
# Closure run). Named after the net they drive, the buffers sort the same way every time.
source $::env(SCRIPTS_DIR)/synth.tcl

tee -o $::env(REPORTS_DIR)/synth_passthru.txt select -count {c:$auto$insbuf*}
yosys rename -wire -suffix _passthru {c:$auto$insbuf*}
# A buffer that drives a private net keeps its numbered name; the report counts them, and the
# stage fails on any, since their order would not repeat.
tee -a $::env(REPORTS_DIR)/synth_passthru.txt select -count {c:$auto$insbuf*}
select -assert-none {c:$auto$insbuf*}
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
