// ----------------------------------------------------------------
// dbe_output_delay.sv   Output alignment delay line, 0 to 1023 samples
// ----------------------------------------------------------------
module dbe_output_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] y_sample,
  input  logic        y_valid,
  input  logic [9:0]  odelay,
  output logic [15:0] smp,
  output logic        smp_valid);

  logic [9:0]       write_count;
  logic [9:0]       read_count;
  logic             use_ram;
  logic             delay_reached;
  logic             delay_filled;
  logic             write_request;
  logic             read_request;
  logic             read_pending;
  logic             read_returning;
  logic             read_ready;
  logic             read_capture;
  logic [1:0]       read_lane;
  logic [15:0]      delayed_sample;

  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [3:0][15:0] write_word;
  logic [63:0]      ram_read_data;
  logic [3:0][15:0] read_word;

  // Delays below 5 samples are served from write_word, which always holds the last four
  // samples, because a word reaches the RAM only after its fourth sample.
  assign use_ram = (odelay > 10'd4);

  // Sample counters
  // write_count is the index m of the arriving sample. read_count is m + 2 - odelay, so
  // its lane bits are 0 at the event that fetches the word due two events later.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 10'd0;
      read_count <= 10'd2 - odelay;
    end
    else if (y_valid) begin
      write_count <= write_count + 10'd1;
      read_count <= read_count + 10'd1;
    end
  end

  // Write word, one lane per sample
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (y_valid && (write_count[1:0] == 2'(lane))) begin
        write_word[lane] <= y_sample;
      end
    end
  end

  // RAM schedule
  // A full word is written at the edge after its fourth sample. A read is issued one
  // cycle after its trigger event, so that it never meets a write, and returns two cycles
  // later. Events are at least two cycles apart.
  assign write_request = use_ram && y_valid && (write_count[1:0] == 2'd3);
  assign read_request = use_ram && y_valid && (read_count[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      ram_enable <= 1'b0;
    end
    else begin
      read_pending <= read_request;
      ram_enable <= write_request || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= write_request;
    ram_address <= read_pending ? read_count[9:2] : write_count[9:2];
    read_returning <= ram_enable && !ram_write;
  end

  dbe_ram_256x64 u_oline_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_word),
    .read_data    (ram_read_data));

  // Read data register
  // The returned word replaces read_word only once the event after the trigger has
  // used the old word, which may be later than the return after a long gap. The macro
  // output holds meanwhile, because no write falls between those two events.
  assign read_capture = (read_returning || read_ready)
                        && ((read_count[1:0] == 2'd2) || (y_valid && (read_count[1:0] == 2'd1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end
    else begin
      read_ready <= (read_returning || read_ready) && !read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_word <= ram_read_data;
    end
  end

  // Output select, lane of sample m - odelay
  assign read_lane = {!read_count[1], read_count[0]};

  always_comb begin
    if (odelay == 10'd0) begin
      delayed_sample = y_sample;
    end
    else if (use_ram) begin
      delayed_sample = read_word[read_lane];
    end
    else begin
      delayed_sample = write_word[read_lane];
    end
  end

  // Fill state, set at the event whose delayed sample is the first since the start
  assign delay_reached = (read_count == 10'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_filled <= 1'b0;
      smp_valid <= 1'b0;
    end
    else begin
      delay_filled <= delay_filled || (y_valid && delay_reached);
      smp_valid <= y_valid && (delay_filled || delay_reached);
    end
  end

  always_ff @(posedge clk) begin
    smp <= delayed_sample;
  end

endmodule
