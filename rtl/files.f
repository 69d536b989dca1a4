rtl/mbe_pkg.sv
rtl/mbe_clock_gate.sv
rtl/mbe_reset_sync.sv
rtl/mbe_sync.sv
rtl/mbe_sram_1024x64.sv
rtl/mbe_sram_512x64.sv
rtl/mbe_skid.sv
rtl/mbe_stall_count.sv
rtl/mbe_stall.sv
rtl/mbe_regs.sv
rtl/mbe_mbist_march.sv
rtl/mbe_mbist.sv
rtl/mbe_mbist_collar.sv
rtl/mbe_setup.sv
rtl/mbe_plane.sv
rtl/mbe_geometry.sv
rtl/mbe_pair.sv
rtl/mbe_addrgen.sv
rtl/mbe_bank_scheduler.sv
rtl/mbe_history.sv
rtl/mbe_sumstore.sv
rtl/mbe_runsum.sv
rtl/mbe_norm.sv
rtl/mbe_pass.sv
rtl/mbe.sv
