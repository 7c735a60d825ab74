rtl/common/spc_reset_sync.sv
rtl/common/spc_sync.sv
rtl/common/spc_clock_gate.sv
rtl/common/spc_clock_mux.sv
rtl/common/spc_ring_node.sv
rtl/common/spc_cmd_channel.sv
rtl/station/spc_template_match.sv
rtl/station/spc_slot.sv
rtl/station/spc_template_port.sv
rtl/station/spc_candidate_builder.sv
rtl/station/spc_hit_buffer.sv
rtl/station/spc_hit_input.sv
rtl/station/spc_slot_dispatch.sv
rtl/station/spc_winner.sv
rtl/station/spc_segment_fit.sv
rtl/station/spc_segment_output.sv
rtl/station/spc_station_ring.sv
rtl/station/spc_station.sv
rtl/top/spc_sram.sv
rtl/top/spc_bx_counter.sv
rtl/top/spc_template_store.sv
rtl/top/spc_mirror_filter.sv
rtl/top/spc_ranker.sv
rtl/top/spc_top_counters.sv
rtl/top/spc_top_ring.sv
rtl/top/spc_top.sv
