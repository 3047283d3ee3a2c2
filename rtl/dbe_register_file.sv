// ----------------------------------------------------------------
// dbe_register_file.sv   Configuration registers and read decode
// ----------------------------------------------------------------
module dbe_register_file #(
  parameter int ERR_TAPS = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  access,
  input  logic                                  write,
  input  logic [7:0]                            address,
  input  logic [11:0]                           write_data,
  output logic [31:0]                           read_data,
  input  logic [11:0]                           status,
  input  logic [3:0][4*ERR_TAPS-1:0][11:0]      adapted_taps,
  input  logic [3:0]                            copy_valid,
  output logic                                  rate_select,
  output logic [3:0]                            channel_enable,
  output logic                                  slip_toggle,
  output logic [3:0]                            load_command,
  output logic [3:0]                            channel_written,
  output logic [3:0][31+48*ERR_TAPS-1:0]        channel_config);

  localparam int TAP_COUNT = 4 * ERR_TAPS;
  localparam logic [31:0] ID_VALUE = 32'h5A44_4245;

  localparam logic [4:0] OFFSET_QDELAY = 5'h00;
  localparam logic [4:0] OFFSET_JDELAY = 5'h01;
  localparam logic [4:0] OFFSET_ODELAY = 5'h02;
  localparam logic [4:0] OFFSET_PDELAY = 5'h03;
  localparam logic [4:0] OFFSET_ADAPT  = 5'h04;
  localparam logic [4:0] OFFSET_TAP    = 5'h08;
  localparam logic [4:0] OFFSET_ATAP   = 5'h14;

  logic [2:0] block;
  logic [4:0] offset;
  logic       global_write;
  logic [1:0] channel_index;
  logic       channel_block;
  logic       tap_hit;
  logic       atap_hit;
  logic [4:0] tap_index;
  logic [4:0] atap_index;
  logic       field_hit;

  logic [3:0][6:0]                  qdelay;
  logic [3:0][6:0]                  jdelay;
  logic [3:0][9:0]                  odelay;
  logic [3:0][5:0]                  pdelay;
  logic [3:0]                       adapt;
  logic [3:0][TAP_COUNT-1:0][11:0]  taps;

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------
  assign block = address[7:5];
  assign offset = address[4:0];
  assign channel_index = 2'(block - 3'd1);
  assign channel_block = (block >= 3'd1) && (block <= 3'd4);
  assign tap_index = offset - OFFSET_TAP;
  assign atap_index = offset - OFFSET_ATAP;
  assign tap_hit = (offset >= OFFSET_TAP) && (tap_index < 5'(TAP_COUNT));
  assign atap_hit = (offset >= OFFSET_ATAP) && (atap_index < 5'(TAP_COUNT));
  assign field_hit = (offset <= OFFSET_ADAPT) || tap_hit;
  assign global_write = access && write && (block == 3'd0);

  // ----------------------------------------------------------------
  // Global registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      rate_select <= 1'b0;
      channel_enable <= 4'hF;
      slip_toggle <= 1'b0;
    end
    else if (global_write && (offset == 5'h01)) begin
      rate_select <= write_data[0];
      channel_enable <= write_data[7:4];
    end
    else if (global_write && (offset == 5'h03) && write_data[0]) begin
      slip_toggle <= ~slip_toggle;
    end
  end

  assign load_command = (global_write && (offset == 5'h03)) ? write_data[7:4] : 4'h0;

  // ----------------------------------------------------------------
  // Channel registers
  // ----------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic channel_write;

    assign channel_write = access && write && (block == 3'(c + 1));
    assign channel_written[c] = channel_write && field_hit;

    always_ff @(posedge clk) begin
      if (reset) begin
        qdelay[c] <= 7'd0;
        jdelay[c] <= 7'd0;
        odelay[c] <= 10'd0;
        pdelay[c] <= 6'd16;
        adapt[c] <= 1'b0;
      end
      else if (channel_write) begin
        case (offset)
          OFFSET_QDELAY: qdelay[c] <= write_data[6:0];
          OFFSET_JDELAY: jdelay[c] <= write_data[6:0];
          OFFSET_ODELAY: odelay[c] <= write_data[9:0];
          OFFSET_PDELAY: pdelay[c] <= write_data[5:0];
          OFFSET_ADAPT:  adapt[c] <= write_data[0];
          default: ;
        endcase
      end
    end

    for (genvar i = 0; i < TAP_COUNT; i++) begin : g_tap
      always_ff @(posedge clk) begin
        if (reset) begin
          taps[c][i] <= 12'd0;
        end
        else if (channel_write && tap_hit && (tap_index == 5'(i))) begin
          taps[c][i] <= write_data[11:0];
        end
      end
    end

    assign channel_config[c] = {taps[c], adapt[c], pdelay[c], odelay[c], jdelay[c], qdelay[c]};
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------
  always_comb begin
    read_data = 32'd0;
    if (block == 3'd0) begin
      case (offset)
        5'h00: read_data = ID_VALUE;
        5'h01: read_data = {24'd0, channel_enable, 3'd0, rate_select};
        5'h02: read_data = {20'd0, status};
        default: ;
      endcase
    end
    else if (channel_block) begin
      case (offset)
        OFFSET_QDELAY: read_data = {25'd0, qdelay[channel_index]};
        OFFSET_JDELAY: read_data = {25'd0, jdelay[channel_index]};
        OFFSET_ODELAY: read_data = {22'd0, odelay[channel_index]};
        OFFSET_PDELAY: read_data = {26'd0, pdelay[channel_index]};
        OFFSET_ADAPT:  read_data = {31'd0, adapt[channel_index]};
        default: begin
          for (int i = 0; i < TAP_COUNT; i++) begin
            if (tap_hit && (tap_index == 5'(i))) begin
              read_data = 32'(signed'(taps[channel_index][i]));
            end
            if (atap_hit && copy_valid[channel_index] && (atap_index == 5'(i))) begin
              read_data = 32'(signed'(adapted_taps[channel_index][i]));
            end
          end
        end
      endcase
    end
  end

endmodule
