yosys -import
source [file dirname [info script]]/config.tcl
package require json

set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# LIBRARIES
set liberty_args {}
foreach liberty [corner_liberty SS] {
  read_liberty -lib $liberty
  lappend liberty_args -liberty $liberty
}
set dont_use_args {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL
# The clock_gate wrapper holds a latch model for simulation; here it stays a black box and becomes the ICG cell.
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --compat vcs --blackboxed-module clock_gate]
foreach include [dict get $design inc] {
  lappend slang_args -I $include
}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top
techmap -map [file dirname [info script]]/clock_gate_map.v

# REGISTER ARRAYS
# Arrays become flops here, before the memory passes could pack their words into wide ones and lose the RTL's names
# (line_re[8][17]). Case-statement ROMs stay memories; -nordff keeps their output registers out of the read ports.
yosys proc
flatten
memory_collect
memory_map {t:$mem_v2} {c:$auto$proc_rom*} %d

# COARSE
synth -top $top -flatten -nordff -run :fine

# FINE
synth -top $top -run fine:check -noabc
# No purge before the renaming: a purge names a flop after any alias of its output (ahead1 rather than count).
opt

# CLOCK GATES
# clockgate takes no register whose synchronous reset overrides its enable, which would keep a hold multiplexer on
# a free-running leaf. Such a register is rewritten with the enable over the reset and a gate that opens for either.
techmap -map [file dirname [info script]]/sync_reset_gate_map.v
simplemap
opt_expr
# clockgate groups registers by the enable net as connected, without resolving aliases, so the merged enables are
# cleaned up first or every flop forms a group of its own.
opt_merge
opt_clean

# Test enables are tied low here; the scan step joins them to scan_enable. The result stream's pin and skid
# registers keep their multiplexers: their enables follow m_axis_tready, which arrives 550 ps after the mean clock,
# and a gate checks its enable a leaf earlier than a flop checks D (-114 ps at the tree stage when they were gated).
# clockgate works on whole modules only, so those registers lose their enables first.
dffunmap -ce-only w:u_result_output.output_beat w:u_result_output.skid_beat %u %ci1 {t:$_*DFF*} %i
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# REGISTER NAMES
# Flops take the name of the register bit they hold, which keeps equivalence and timing reports readable.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
set sequential_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS.lib
dfflibmap -liberty $sequential_liberty {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -D 1000 -constr $constraint_file

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[list $tie_high_cell H] -locell {*}[list $tie_low_cell L]
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORT
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
