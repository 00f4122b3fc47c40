rtl/bsc_clock_gate.sv
rtl/bsc_sync.sv
rtl/bsc_reset_sync.sv
rtl/bsc_psum_ram.sv
rtl/bsc_weight_ram.sv
rtl/bsc_ingress.sv
rtl/bsc_section_decode.sv
rtl/bsc_sequencer.sv
rtl/bsc_window.sv
rtl/bsc_cmul.sv
rtl/bsc_accum.sv
rtl/bsc_drain.sv
rtl/bsc_lane.sv
rtl/bsc_egress.sv
rtl/bsc_regs.sv
rtl/bsc.sv
