# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_32x46}

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# The macros ship one typical view, which serves every corner with its own 10% derate. The kit has two RVT
# SIMPLE libraries for FF; the one of the same release as the other groups is read.
set corners {SS}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $library_release {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# CELL CHOICE
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHLx* DLLx*}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# CLOCK ROOTS (cells placed at each clock pin, by pin)
set clock_roots {
  core_clk {u_pipe_gate.* u_tracker_gate.* u_engine_gate.* u_regs.u_stat_gate.* u_core_occ.*}
  mem_clk {u_dram_fifo.u_read_gate.* u_mem_occ.*}
  reg_clk {u_reg_clock_mux.*}
}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
