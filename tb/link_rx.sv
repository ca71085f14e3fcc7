// Testbench link receiver that deserializes the ten lanes and checks every word against the expected file.
`timescale 1ps / 1ps
`default_nettype none

module link_rx #(
  parameter string EXPECTED = "expected_link.txt"   // +expected_link=<file> overrides
) (
  input  wire       link_clk,
  input  wire [9:0] link_data,
  input  wire       enable,       // check words that start while high
  input  wire       done,         // rising edge ends the run and reports
  output int        matched,
  output int        idle_words
);

  string  path;
  int     fd;
  realtime rise, period;

  // payload rate: sample words and the time from the first to the end of the last of each line
  longint  sample_words = 0;
  realtime sample_span = 0.0;
  realtime span_from, span_to;
  bit      in_span = 1'b0;

  // OPEN EXPECTED FILE
  initial begin
    matched    = 0;
    idle_words = 0;
    rise       = 0.0;
    period     = 0.0;
    if (!$value$plusargs("expected_link=%s", path))
      path = EXPECTED;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "link_rx: cannot open %s", path);
  end

  task automatic fail(input string text);
    $display("link_rx: FAIL %s", text);
    $fatal(1, "link_rx: %0d words matched before the failure", matched);
  endtask

  // CHECK ONE WORD
  task automatic check(input logic [39:0] word, input realtime start, input realtime length);
    logic [39:0] want, mask;
    int          n;

    if ($isunknown(word))
      fail($sformatf("word %0d has unknown bits: %010x", matched, word));
    if (^{word[33], word[31:16]} !== 1'b0 || ^{word[39:34], word[32], word[15:0]} !== 1'b0)
      fail($sformatf("parity of word %0d: got %010x", matched, word));

    if (word[39:38] == 2'd0) begin
      if (word != 40'd0)
        fail($sformatf("idle word after word %0d is not zero: %010x", matched, word));
      idle_words++;
      return;
    end

    if (word[39:38] == 2'd2) begin
      if (!in_span) span_from = start;
      in_span      = 1'b1;
      span_to      = start + length;
      sample_words++;
    end else if (in_span) begin
      sample_span += span_to - span_from;
      in_span      = 1'b0;
    end

    n = $fscanf(fd, "%h %h\n", want, mask);
    if (n != 2)
      fail($sformatf("expected file ends before word %0d: got %010x", matched, word));
    if ((word & mask) !== (want & mask))
      fail($sformatf("word %0d: expected %010x got %010x mask %010x", matched, want, word, mask));
    matched++;
  endtask

  // DESERIALIZER
  // The word clock rises at the start of bit 0 of each word, so every lane is sampled in the
  // middle of its four bit times after the edge, using the period of the previous word.
  always @(posedge link_clk) begin
    if (rise > 0.0)
      period = $realtime - rise;
    rise = $realtime;
    if (enable && period > 0.0)
      fork
        begin : sample
          logic [39:0] word;
          logic [9:0]  bits [4];
          realtime     start, length;

          start  = rise;
          length = period;

          #(period / 8.0);
          bits[0] = link_data;
          for (int b = 1; b < 4; b++) begin
            #(period / 4.0);
            bits[b] = link_data;
          end
          for (int k = 0; k < 10; k++)
            word[4*k +: 4] = {bits[0][k], bits[1][k], bits[2][k], bits[3][k]};
          check(word, start, length);
        end
      join_none
  end

  // END OF RUN
  always @(posedge done) begin
    logic [39:0] want, mask;

    if ($fscanf(fd, "%h %h\n", want, mask) == 2)
      fail($sformatf("link ended after %0d words, next expected %010x", matched, want));
    if (matched == 0)
      fail("no word received");
    $display("link_rx: PASS %0d words matched, %0d idle words dropped", matched, idle_words);
  end

endmodule

`default_nettype wire
