../../../rtl/deagg_pkg.sv
../../../rtl/common/clock_gate.sv
../../../rtl/common/bank_memory.sv
../../../rtl/common/carry_memory.sv
../../../sim/cells/ICGx2_ASAP7_75t_L.sv
../../../sim/macros/fakeram_256x128.sv
../../../sim/macros/fakeram7_64x256.sv
../../../rtl/slice/slice_reset.sv
../../../rtl/slice/slice_descriptor_table.sv
../../../rtl/slice/slice_bank.sv
../../../rtl/slice/slice_lane_queue.sv
../../../rtl/slice/slice_lane_edge.sv
../../../rtl/slice/slice_carry_arbiter.sv
../../../rtl/slice/slice_egress_arbiter.sv
../../../rtl/slice/slice_event_merge.sv
../../../rtl/slice/deagg_slice.sv
stand_in/deagg_parser_lane.sv
slice_unit_tb.sv
