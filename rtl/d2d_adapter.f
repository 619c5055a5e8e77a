rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/schedule_ram.sv
rtl/common/sync_cell.sv
rtl/lane_module/stream_crossbar.sv
rtl/lane_module/schedule_sequencer.sv
rtl/lane_module/tx_remap.sv
rtl/lane_module/rx_remap.sv
rtl/lane_module/phase_fifo.sv
rtl/lane_module/slip_monitor.sv
rtl/lane_module/lane_training.sv
rtl/lane_module/config_slave.sv
rtl/lane_module/lane_module.sv
rtl/d2d_adapter/config_master.sv
rtl/d2d_adapter/core_reset.sv
rtl/d2d_adapter/mesh_pipeline.sv
rtl/d2d_adapter/reg_port.sv
rtl/d2d_adapter/slot_counter.sv
rtl/d2d_adapter/stream_pipeline.sv
rtl/d2d_adapter/training_control.sv
rtl/d2d_adapter/d2d_adapter.sv
