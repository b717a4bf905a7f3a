rtl/deagg_pkg.sv
rtl/slice/lane_word_buffer.sv
rtl/slice/lane_request.sv
rtl/slice/lane_context.sv
rtl/slice/lane_aligner.sv
rtl/slice/lane_descrambler.sv
rtl/slice/lane_delimiter.sv
rtl/slice/lane_walker.sv
rtl/slice/lane_fcs.sv
rtl/slice/lane_realign.sv
rtl/slice/lane_egress_queue.sv
rtl/slice/deagg_parser_lane.sv
tests/unit/lane/lane_tb.sv
