// Every lane at the largest accepted tap count, for the bench built with
// its own TAPS at 8. The design's lanes have no such setting of their own.
module lane_taps_8;
    defparam tusker_pcc_tb.dut.u_lane_0.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_1.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_2.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_3.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_4.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_5.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_6.TAPS = 8;
    defparam tusker_pcc_tb.dut.u_lane_7.TAPS = 8;
endmodule
