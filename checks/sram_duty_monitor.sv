// Gated clock edges and enable cycles of one queue SRAM, bound into every zrtr_queue_ram
module sram_duty_monitor (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic write_enable,
  input logic read_enable,
  input logic [6:0] write_address,
  input logic [6:0] read_address,
  input logic write_clk,
  input logic read_clk,
  input logic window
);

  longint clk_cycles = 0;
  longint window_cycles = 0;
  longint write_cycles = 0;
  longint write_edges = 0;
  longint read_cycles = 0;
  longint read_edges = 0;
  longint window_write_cycles = 0;
  longint window_write_edges = 0;
  longint window_read_cycles = 0;
  longint window_read_edges = 0;
  longint unknown_enables = 0;
  longint unknown_edges = 0;
  longint same_address = 0;

  // The enables are taken as they stood just before the clk edge, which is
  // what the clock gate's latch holds when the edge passes
  clocking sampled @(posedge clk);
    input reset_n, scan_en, write_enable, read_enable, write_address, read_address;
  endclocking

  // The bench changes its window flag right after a clk edge, so it is
  // taken at the falling edge to count whole cycles only
  logic in_window = 1'b0;

  always @(negedge clk) in_window <= window;

  // Enable cycles
  always @(posedge clk) begin
    clk_cycles++;
    if (in_window) window_cycles++;
    if (sampled.scan_en === 1'b0) begin
      if (sampled.write_enable === 1'b1) begin
        write_cycles++;
        if (in_window) window_write_cycles++;
      end
      if (sampled.read_enable === 1'b1) begin
        read_cycles++;
        if (in_window) window_read_cycles++;
      end
      // Flow control never writes the entry being read, whose outcome the
      // view leaves open now that the two ports have gates of their own
      if (sampled.write_enable === 1'b1 && sampled.read_enable === 1'b1 &&
          sampled.write_address === sampled.read_address) same_address++;
      if (sampled.reset_n === 1'b1 && !(sampled.write_enable inside {1'b0, 1'b1})) unknown_enables++;
      if (sampled.reset_n === 1'b1 && !(sampled.read_enable inside {1'b0, 1'b1})) unknown_enables++;
    end
  end

  // Clock edges
  // Only a change from 0 to 1 counts as an edge. Changes to X or Z are
  // counted apart, because the flops ahead of the gates are X until the reset.
  logic write_clk_last = 1'b0;
  logic read_clk_last = 1'b0;

  always @(write_clk) begin
    if (scan_en === 1'b0) begin
      if (write_clk_last === 1'b0 && write_clk === 1'b1) begin
        write_edges++;
        if (in_window) window_write_edges++;
      end else if (reset_n === 1'b1 && !(write_clk inside {1'b0, 1'b1})) begin
        unknown_edges++;
      end
    end
    write_clk_last = write_clk;
  end

  always @(read_clk) begin
    if (scan_en === 1'b0) begin
      if (read_clk_last === 1'b0 && read_clk === 1'b1) begin
        read_edges++;
        if (in_window) window_read_edges++;
      end else if (reset_n === 1'b1 && !(read_clk inside {1'b0, 1'b1})) begin
        unknown_edges++;
      end
    end
    read_clk_last = read_clk;
  end

  final begin
    $display("SRAM_DUTY %m clk_cycles=%0d window_cycles=%0d write_cycles=%0d write_edges=%0d read_cycles=%0d read_edges=%0d window_write_cycles=%0d window_write_edges=%0d window_read_cycles=%0d window_read_edges=%0d unknown_enables=%0d unknown_edges=%0d same_address=%0d",
             clk_cycles, window_cycles, write_cycles, write_edges, read_cycles, read_edges, window_write_cycles,
             window_write_edges, window_read_cycles, window_read_edges, unknown_enables, unknown_edges, same_address);
  end

endmodule

// The window is the bench's rate window of the workload run, during which
// its idle_watch mask names the measured outputs
bind zrtr_queue_ram sram_duty_monitor u_duty_monitor (
  .clk          (clk),
  .reset_n      (zrtr_tb.dut.rst_n),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .read_enable  (read_enable),
  .write_address (write_address),
`ifdef SRAM_DUTY_SAME_ADDRESS
  .read_address (write_address),
`else
  .read_address (read_address),
`endif
  .write_clk    (write_clk),
  .read_clk     (read_clk),
  .window       (|zrtr_tb.idle_watch)
);
