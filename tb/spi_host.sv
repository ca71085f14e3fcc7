// Testbench SPI master that plays timed frames from a file and checks the answers it reads back.
`timescale 1ns / 1ps
`default_nettype none

// Each line of the frame file: start tick, MOSI frame, expected MISO, compare mask (18 hex digits each),
// and an optional bit count for frames of the wrong length. A line starting with # is skipped.
// Each line of the record file: start tick, MOSI frame, MISO read.
module spi_host #(
  parameter real HALF_NS = 50.0          // half SCLK period, 10 MHz
) (
  input  wire [63:0] now_tick,
  output reg         spi_sclk,
  output reg         spi_cs_n,
  output reg         spi_mosi,
  input  wire        spi_miso,
  output reg         done,
  output integer     frames,
  output integer     errors
);

  string  frame_file;
  string  record_file;
  integer in_fd;
  integer out_fd;
  string  line;
  reg [63:0] start;
  reg [71:0] mosi;
  reg [71:0] expect_miso;
  reg [71:0] mask;
  reg [71:0] miso;
  integer    nbits;
  integer    fields;
  integer    line_no;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    done     = 1'b0;
    frames   = 0;
    errors   = 0;
    line_no  = 0;
    if (!$value$plusargs("spi=%s", frame_file)) frame_file = "spi.txt";
    if (!$value$plusargs("spi_out=%s", record_file)) record_file = "spi_out.txt";
    in_fd = $fopen(frame_file, "r");
    if (in_fd == 0) begin
      $display("spi_host: cannot open %s", frame_file);
      errors = 1;
      done   = 1'b1;
    end else begin
      out_fd = $fopen(record_file, "w");
      while ($fgets(line, in_fd) > 0) begin
        line_no = line_no + 1;
        if (line.len() < 2 || line.substr(0, 0) == "#") continue;
        nbits  = 72;
        fields = tokens(line);
        void'($sscanf(line, "%d %h %h %h %d", start, mosi, expect_miso, mask, nbits));
        if (fields < 4 || fields > 5) begin
          $display("spi_host: %s:%0d: cannot parse '%s'", frame_file, line_no, line);
          errors = errors + 1;
          continue;
        end
        if (fields < 5) nbits = 72;
        wait (now_tick >= start);
        #1;
        play(nbits);
        frames = frames + 1;
        $fdisplay(out_fd, "%0d %018h %018h", start, mosi, miso);
        if (((miso ^ expect_miso) & mask) != 72'h0) begin
          errors = errors + 1;
          $display("spi_host: frame %0d at tick %0d: read %018h expected %018h mask %018h",
                   frames, start, miso, expect_miso, mask);
        end
      end
      $fclose(in_fd);
      $fclose(out_fd);
      done = 1'b1;
    end
  end

  // $sscanf counts differ between simulators at the end of a line, so the fields are counted here.
  function automatic integer tokens(input string text);
    integer count = 0;
    bit     in_token = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        in_token = 1'b0;
      end else if (!in_token) begin
        in_token = 1'b1;
        count  = count + 1;
      end
    end
    return count;
  endfunction

  // One frame, mode 0: MOSI moves on the falling edge, both sides sample on the rising edge.
  task automatic play(input integer count);
    integer i;
    miso = '0;
    spi_cs_n = 1'b0;
    for (i = 0; i < count; i = i + 1) begin
      spi_mosi = i < 72 ? mosi[71 - i] : 1'b0;
      #(HALF_NS);
      spi_sclk = 1'b1;
      if (i < 72) miso[71 - i] = spi_miso;
      #(HALF_NS);
      spi_sclk = 1'b0;
    end
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

endmodule

`default_nettype wire
