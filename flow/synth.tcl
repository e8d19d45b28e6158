yosys -import

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(FLOW_BUILD)
set logic_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set rtl_cell_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_32x46}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
}
set all_libs [concat $logic_libs [list $flop_lib $rtl_cell_lib] $macro_libs]
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Flops go to DFFHQN only, because the scan swap needs a twin with the same output polarity.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHLx* DLLx*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ RTL
set slang_args [list -D SYNTHESIS --top $::env(TOP) --compat=vcs --ignore-assertions]
foreach macro $macro_names {
  lappend slang_args --blackboxed-module $macro
}
if {[info exists ::env(OUTSTANDING_DEPTH)] && $::env(OUTSTANDING_DEPTH) ne ""} {
  lappend slang_args -G OUTSTANDING_DEPTH=$::env(OUTSTANDING_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone tree in place of a ripple.
synth -flatten -top $::env(TOP) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# CLOCK GATES
# Every group of at least eight flops that loads on one enable gets a register gate in place of its hold muxes.
# The gate's test enable is tied low here and moves to scan_en in the scan swap, as the root gates' is.
if {![info exists ::env(REGISTER_GATES)] || $::env(REGISTER_GATES) ne "0"} {
  # The DRAM FIFO's read-side words load on a delivery, which the raw reset stops at once, so a gate there
  # would put an unsynchronized reset on its enable. They keep their hold muxes.
  set fifo_words {w:dram_cmd_data w:u_dram_fifo.queue %u w:u_dram_fifo.deliver_ptr %u w:u_dram_fifo.rd_gray %u w:u_dram_fifo.queue_count %u w:u_dram_fifo.dram_valid_q %u}
  yosys select -set fifo_flops {*}$fifo_words %ci1 {t:$_*DFFE_*} %i
  yosys select -assert-min 100 @fifo_flops
  dffunmap -ce-only @fifo_flops
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  opt_clean
  yosys rename -enumerate -pattern register_gate_% t:ICGx1_ASAP7_75t_R n:u_* %d
}

# MAPPING
# Flops take the names of the registers that they hold, so that constraints and the scan swap can find them.
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib [concat $logic_libs [list $flop_lib]] {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth_check.txt check
tee -o $out/1_synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
