module datapath_tb;

  import cts_pkg::*;

  // The datapath sees the lane's inputs one register later than the pins,
  // and its power outputs are registered once more at the pins, so its own
  // power slot k is POWER_LATENCY - 2 + k cycles after its bc_block.
  localparam int POWER_SLOT = POWER_LATENCY - 2;
  localparam int MAX_BLOCKS = 64;
  localparam longint FIRST_START = 300;
  localparam int STOP_AFTER = 25;
  localparam int GAP = 1537;
  localparam int MISSED_SLOT_BLOCK = 10;
  localparam int LINK_DROP_BLOCK = 15;
  localparam int EB_ERROR_BLOCK = 20;
  localparam int REJOIN_BLOCK = STOP_AFTER + 1;
  localparam int REJOIN_SLOT = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_block = 1'b0;
  logic [31:0] bc_chirp = 32'd0;
  logic [31:0] bc_spec = 32'd0;
  logic        sample_valid = 1'b0;
  logic [7:0]  sample_re = 8'd0;
  logic [7:0]  sample_im = 8'd0;
  logic        link_up = 1'b0;
  logic        eb_error = 1'b0;
  logic        pw_valid;
  logic [7:0]  pw_channel;
  logic [23:0] pw_data;

  cts_lane_datapath dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .bc_block    (bc_block),
    .bc_chirp    (bc_chirp),
    .bc_spec     (bc_spec),
    .sample_valid(sample_valid),
    .sample_re   (sample_re),
    .sample_im   (sample_im),
    .link_up     (link_up),
    .eb_error    (eb_error),
    .pw_valid    (pw_valid),
    .pw_channel  (pw_channel),
    .pw_data     (pw_data)
  );

  // clock at +period_ns
  real period_ns;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "datapath_tb: no +period_ns");
    end
    $display("core period %0.6f ns", period_ns);
    next_edge = 0.0;
    forever begin
      next_edge += period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // vectors
  logic [31:0] chirp [FFT_POINTS];
  logic [31:0] spectrum [FFT_POINTS];
  logic [15:0] samples [MAX_BLOCKS * 256];
  logic [23:0] expected [MAX_BLOCKS * 256];
  string       vectors;
  int          blocks;

  function automatic int bitrev9(input int value);
    int result = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result = (result << 1) | ((value >> bit_index) & 1);
    end
    return result;
  endfunction

  // block schedule: a stop after block STOP_AFTER, then a rejoin
  function automatic longint block_start(input int block);
    if (block <= STOP_AFTER) begin
      return FIRST_START + 1024 * longint'(block);
    end
    return FIRST_START + 1024 * longint'(block) + GAP;
  endfunction

  function automatic int segment(input int block);
    return (block <= STOP_AFTER) ? 0 : 1;
  endfunction

  function automatic bit block_good(input int block);
    return block != MISSED_SLOT_BLOCK && block != LINK_DROP_BLOCK && block != EB_ERROR_BLOCK &&
           block != REJOIN_BLOCK;
  endfunction

  // a window is valid when its two blocks are good and the block count runs
  // without a break from its first block to its power frame
  function automatic bit window_valid(input int window);
    if (window < 2 || window + 2 >= blocks) begin
      return 1'b0;
    end
    if (segment(window - 2) != segment(window + 2)) begin
      return 1'b0;
    end
    return block_good(window - 2) && block_good(window - 1);
  endfunction

  // block and cycle of time t, block -1 before the first start
  function automatic void locate(input longint t, output int block, output longint offset);
    block = -1;
    offset = 0;
    for (int b = 0; b < blocks; b++) begin
      if (block_start(b) <= t) begin
        block = b;
        offset = t - block_start(b);
      end
    end
  endfunction

  // stimulus for cycle t
  longint now = 0;

  task automatic drive(input longint t);
    int     block;
    longint offset;
    int     position;
    int     sample;

    locate(t, block, offset);
    bc_block <= block >= 0 && offset == 0;

    position = int'((offset - CHIRP_OFFSET) % 1024 + 1024) % 1024;
    bc_chirp <= (block >= 0 && position < FFT_POINTS) ? chirp[position] : $urandom();
    position = int'((offset - SPEC_OFFSET) % 1024 + 1024) % 1024;
    bc_spec <= (block >= 0 && position < FFT_POINTS) ? spectrum[bitrev9(position)] : $urandom();

    sample_valid <= 1'b0;
    sample_re <= 8'($urandom());
    sample_im <= 8'($urandom());
    link_up <= block >= 0 && offset < 1024;
    eb_error <= 1'b0;
    if (block < 0 || offset >= 1024) begin
      return;
    end

    if (offset % 4 == LINK_READ_LATENCY) begin
      sample = int'(offset / 4);
      if (!(block == MISSED_SLOT_BLOCK && sample == 100) &&
          !(block == REJOIN_BLOCK && sample < REJOIN_SLOT)) begin
        sample_valid <= 1'b1;
        sample_re <= samples[block * 256 + sample][7:0];
        sample_im <= samples[block * 256 + sample][15:8];
      end
    end
    if (block == LINK_DROP_BLOCK && offset == 500) begin
      link_up <= 1'b0;
    end
    if (block == REJOIN_BLOCK && offset < 4 * REJOIN_SLOT) begin
      link_up <= 1'b0;
    end
    if (block == EB_ERROR_BLOCK && offset == 300) begin
      eb_error <= 1'b1;
    end
  endtask

  int reset_count = 0;

  always @(posedge clk) begin
    if (reset_count < 20) begin
      reset_count <= reset_count + 1;
    end
    rst_n <= reset_count == 20;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      now <= now + 1;
      drive(now + 1);
    end
  end

  // checking
  int passed = 0;
  int failed = 0;
  int reported = 0;
  bit received [MAX_BLOCKS * 256];
  int spurious [MAX_BLOCKS];

  function automatic void report(input string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL at cycle %0d: %s", now, message);
    end
    reported++;
  endfunction

  always @(posedge clk) begin
    int     block;
    longint offset;
    longint slot;
    int     window;
    int     channel;

    if (rst_n && pw_valid) begin
      locate(now, block, offset);
      slot = offset - POWER_SLOT;
      window = block - 2;
      if (block < 0 || slot < 0 || slot >= FFT_POINTS || slot % 2 == 0) begin
        report($sformatf("pw_valid outside a power slot (block %0d, cycle %0d)", block, offset));
      end else if (!window_valid(window)) begin
        if (window >= 0) begin
          spurious[window]++;
        end
        report($sformatf("pw_valid for invalid window %0d", window));
      end else begin
        channel = bitrev9(int'(slot)) - 256;
        if (pw_channel != 8'(channel)) begin
          report($sformatf("window %0d slot %0d: channel %0d, expected %0d", window, slot, pw_channel,
                           channel));
        end else if (pw_data !== expected[(window - 2) * 256 + channel]) begin
          report($sformatf("window %0d channel %0d: power %0d, expected %0d", window, channel, pw_data,
                           expected[(window - 2) * 256 + channel]));
        end else begin
          received[(window - 2) * 256 + channel] = 1'b1;
          passed++;
        end
      end
    end
  end

  initial begin
    int missing;
    int first_valid;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 40;
    end
    if (blocks > MAX_BLOCKS || blocks < REJOIN_BLOCK + 8) begin
      $fatal(1, "blocks must be %0d to %0d", REJOIN_BLOCK + 8, MAX_BLOCKS);
    end
    $readmemh({vectors, "/chirp.hex"}, chirp);
    $readmemh({vectors, "/spectrum.hex"}, spectrum);
    $readmemh({vectors, "/samples.hex"}, samples, 0, blocks * 256 - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, (blocks - 2) * 256 - 1);
    if ($isunknown(chirp[FFT_POINTS - 1]) || $isunknown(spectrum[FFT_POINTS - 1]) ||
        $isunknown(samples[blocks * 256 - 1]) || $isunknown(expected[(blocks - 2) * 256 - 1])) begin
      $fatal(1, "vectors in %s are missing or short", vectors);
    end

    wait (now == block_start(blocks - 1) + 1100);
    @(posedge clk);

    // every power of a valid window arrived, and invalid windows stayed silent
    first_valid = -1;
    for (int window = 0; window + 2 < blocks; window++) begin
      if (window_valid(window)) begin
        if (first_valid < 0 || segment(window) != segment(first_valid)) begin
          first_valid = window;
          $display("first valid powers after start %0d in its block %0d", segment(window),
                   window + 2 - (segment(window) == 0 ? 0 : REJOIN_BLOCK));
        end
        missing = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (!received[(window - 2) * 256 + channel]) begin
            missing++;
          end
        end
        if (missing > 0) begin
          report($sformatf("window %0d: %0d powers missing", window, missing));
        end
      end else if (spurious[window] == 0) begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "datapath test failed");
    end
    $finish;
  end

endmodule
