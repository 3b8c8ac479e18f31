yosys -import

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib]

# pads, clock gates, delay and tri-state cells, latches, fill and the second flop size
# stay out of mapping, and scan flops come in only through the swap below
set dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
  sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
  sg13g2_tiehi sg13g2_tielo
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs { read_liberty -lib $lib }

# design
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set slang_args [list --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# A hardened block's views are fixed, so its instances carry no parameters.
foreach module $blackboxes {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} { lappend names $name }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# arrays and flop names
# Unpacked arrays are read as memories. They are mapped to flops here, because the
# memory passes in synth narrow a memory with a constant bit and then name its flops
# by the narrowed positions. Flops are kept through synth so that opt_merge does not
# fold one into an identical twin, which would leave a register of the RTL without a
# partner.
memory_collect
memory_map
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$aldff} {t:$dffsr}

# generic synthesis, flat within the level
# Multipliers are Booth-encoded and adders get a Han-Carlson carry tree, because the
# ripple adders and array multipliers of the default mapping miss the core period.
# The carry-tree map infers a latch on its loop index for one-bit adders, which drives
# nothing and is removed, so that warning is muted.
# FSM extraction is off, so that state registers keep the encoding and names of the
# RTL. The fine stage of synth is run here by hand, because its last opt would replace
# a flop without reset whose next state is constant in the mapped gates (low bits of
# the CORDIC angle) by that constant, leaving a register of the RTL without a partner.
# That opt leaves the flops alone, and the opt after it keeps them with -keepdc.
logger -nowarn {Latch inferred for signal .*_lcu_han_carlson.*\\j}
synth -top $top -flatten -nofsm -noabc -booth -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast -noff
opt -purge -keepdc

# The keep above also holds flops that drive nothing, so it is lifted once synth has
# run and those flops are removed.
setattr -unset keep {t:$_*DFF*}
opt_clean -purge

# register names
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic, mapped for delay
# ABC's gate delays leave out wires, fanout trees, the flops' own timing and the
# margins, so the mapper aims at the period less 2.35 ns. Without a target it recovers
# area on every path up to the deepest cone of the design, which may be a register
# port path with a much longer period.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set template [open [file dirname [info script]]/synth.abc]
set script [open $out/abc.script w]
puts $script [string map [list "{D}" [expr {$::env(PERIOD_PS) - 2350}]] [read $template]]
close $script
close $template
abc -script $out/abc.script -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr

# scan flops
# Every flop becomes its scan twin with the enable on scan_en. The scan data pins stay
# open until the chains are stitched after global placement.
chtype -map sg13g2_dfrbp_1 sg13g2_sdfrbp_1
chtype -map sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
yosys cd $top
foreach cell [tee -q -s result.string select -list t:sg13g2_sdfrbp_1 t:sg13g2_sdfrbpq_1] {
  connect -port [lindex [split $cell /] end] SCE scan_en
}
yosys cd ..

# constants and clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
