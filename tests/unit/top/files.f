--timescale 1ps/1ps
../../../rtl/deagg_pkg.sv
../../../rtl/common/clock_gate.sv
../../../rtl/common/synchronizer.sv
../../../rtl/common/reset_synchronizer.sv
../../../sim/cells/ICGx2_ASAP7_75t_L.sv
../../../rtl/top/top_reset.sv
../../../rtl/top/top_request_station.sv
../../../rtl/top/top_bank_arbiter.sv
../../../rtl/top/top_return_station.sv
../../../rtl/top/top_spine.sv
../../../rtl/top/top_egress_queue.sv
../../../rtl/top/top_egress_station.sv
../../../rtl/top/top_egress_output.sv
../../../rtl/top/top_event_counter.sv
../../../rtl/top/top_register_file.sv
../../../rtl/top/top_apb_slave.sv
../../../rtl/top/deagg_top.sv
top_unit_pkg.sv
deagg_resequencer.sv
deagg_slice.sv
top_unit_tb.sv
