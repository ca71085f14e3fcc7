// Echo buffer of 4,096 words as eight EBRs of 2,048 x 9, each read into its own register.
`default_nettype none

module aligner_echo (
  input  logic        clk,
  input  logic        we,
  input  logic [11:0] waddr,
  input  logic [35:0] wdata,
  input  logic        re,
  input  logic [11:0] raddr,
  output logic [35:0] rdata                  // two ticks after the read
);

  // Two halves of four byte lanes, so only a 2:1 select follows the output registers.
  logic [8:0] lane_word [2][4];
  logic [8:0] lane_q [2][4];
  logic       half_1, half_2;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar l = 0; l < 4; l++) begin : g_lane
      ram_sdp #(.DEPTH(2048), .WIDTH(9)) ram (
        .wclk(clk), .we(we && waddr[11] == 1'(h)), .waddr(waddr[10:0]), .wdata(wdata[9*l +: 9]),
        .rclk(clk), .re(re), .raddr(raddr[10:0]), .rdata(lane_word[h][l])
      );

      always_ff @(posedge clk) lane_q[h][l] <= lane_word[h][l];
    end
  end

  always_ff @(posedge clk) begin
    if (re) half_1 <= raddr[11];
    half_2 <= half_1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_select
    assign rdata[9*l +: 9] = half_2 ? lane_q[1][l] : lane_q[0][l];
  end

`ifdef BF_SIM
  // UPSET HOOK
  task automatic flip(input int addr, input int index);
    case ((addr >> 11) * 4 + index / 9)
      0: g_half[0].g_lane[0].ram.flip(addr & 2047, index % 9);
      1: g_half[0].g_lane[1].ram.flip(addr & 2047, index % 9);
      2: g_half[0].g_lane[2].ram.flip(addr & 2047, index % 9);
      3: g_half[0].g_lane[3].ram.flip(addr & 2047, index % 9);
      4: g_half[1].g_lane[0].ram.flip(addr & 2047, index % 9);
      5: g_half[1].g_lane[1].ram.flip(addr & 2047, index % 9);
      6: g_half[1].g_lane[2].ram.flip(addr & 2047, index % 9);
      default: g_half[1].g_lane[3].ram.flip(addr & 2047, index % 9);
    endcase
  endtask
`endif

endmodule

`default_nettype wire
