// Update message decoder

module dsra_update_decoder (
  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_first,
  input  logic [63:0]  upd_data,
  input  logic         bitload_busy,
  input  logic         command_busy,
  output logic         shadow_write,
  output logic [8:0]   shadow_row,
  output logic [63:0]  shadow_data,
  output logic         bitload_write,
  output logic [2:0]   bitload_macro,
  output logic [7:0]   bitload_row,
  output logic [127:0] bitload_data,
  output logic         mask_write,
  output logic [4:0]   mask_group,
  output logic [23:0]  mask_value,
  output logic         swap,
  output logic         recalc_start,
  output logic         armed,
  output logic         malformed,
  output logic         busy
);

  localparam logic [3:0] OPCODE_STEER_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_BITLOAD_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_MASK_WRITE = 4'h3;
  localparam logic [3:0] OPCODE_PROFILE_UPDATE = 4'h4;
  localparam logic [3:0] OPCODE_SWITCH = 4'h5;
  localparam logic [3:0] OPCODE_ARM = 4'h6;

  typedef enum logic [1:0] {
    HEADER,
    STEER_ROW,
    BITLOAD_LOW,
    BITLOAD_HIGH
  } beat_t;

  // Header fields, the first half of a bit-loading row and the last data
  // beat are each held once and shared by the write outputs.
  typedef struct packed {
    beat_t       awaiting;
    logic [28:0] fields;
    logic [63:0] low;
    logic [63:0] beat;
    logic        shadow_write;
    logic        bitload_write;
    logic        bitload_waiting;
    logic        mask_write;
    logic        swap;
    logic        recalc_start;
    logic        armed;
    logic        command_lock;
    logic        malformed;
    logic        malformed_extra;
  } reg_t;

  reg_t r;
  reg_t rin;

  // hold each beat on the free clock
  logic        ready_next;
  logic        port_valid;
  logic [64:0] port_data;
  logic        port_first;
  logic [63:0] port_beat;

  dsra_port_register #(
    .WIDTH (65)
  ) u_port (
    .clk        (clk_free),
    .rst        (rst),
    .ready_next (ready_next),
    .hold       (r.bitload_waiting),
    .in_valid   (upd_valid),
    .in_data    ({upd_first, upd_data}),
    .ready      (upd_ready),
    .valid      (port_valid),
    .data       (port_data)
  );

  assign port_first = port_data[64];
  assign port_beat = port_data[63:0];

  always_comb begin
    reg_t       v;
    logic [3:0] opcode;
    logic       upper_zero;
    logic       middle_zero;
    logic       lower_zero;
    logic       steer_ok;
    logic       bitload_ok;
    logic       mask_ok;
    logic       command_ok;
    logic       arm_ok;
    logic       consume;
    logic       cut;
    logic       bad_header;
    logic [1:0] malformed_count;
    logic       command_in;
    logic       port_valid_next;

    v = r;

    // clear the pulses
    v.shadow_write = 1'b0;
    v.bitload_write = 1'b0;
    v.mask_write = 1'b0;
    v.swap = 1'b0;
    v.recalc_start = 1'b0;

    // check the header in the port
    opcode = port_beat[63:60];
    upper_zero = port_beat[59:29] == '0;
    middle_zero = port_beat[28:11] == '0;
    lower_zero = port_beat[10:0] == '0;
    steer_ok = (opcode == OPCODE_STEER_WRITE) & upper_zero & middle_zero & (port_beat[10:9] == '0);
    bitload_ok = (opcode == OPCODE_BITLOAD_WRITE) & upper_zero & middle_zero & (port_beat[2:1] != 2'b11);
    mask_ok = (opcode == OPCODE_MASK_WRITE) & upper_zero;
    command_ok = ((opcode == OPCODE_PROFILE_UPDATE) | (opcode == OPCODE_SWITCH)) & upper_zero & middle_zero & lower_zero;
    arm_ok = (opcode == OPCODE_ARM) & upper_zero & middle_zero & lower_zero;

    // release a row that waited for the bit-loading macros
    if (r.bitload_waiting & ~bitload_busy) begin
      v.bitload_write = 1'b1;
      v.bitload_waiting = 1'b0;
    end

    // drop the lock once the command run shows
    if (command_busy) begin
      v.command_lock = 1'b0;
    end

    // parse the beat, unless a row is waiting
    consume = port_valid & ~r.bitload_waiting;
    cut = 1'b0;
    bad_header = 1'b0;
    if (consume & port_first) begin
      cut = r.awaiting != HEADER;
      v.awaiting = HEADER;
      v.fields = port_beat[28:0];
      if (steer_ok) begin
        v.awaiting = STEER_ROW;
      end else if (bitload_ok) begin
        v.awaiting = BITLOAD_LOW;
      end else if (mask_ok) begin
        v.mask_write = 1'b1;
      end else if (command_ok) begin
        v.recalc_start = 1'b1;
        v.command_lock = 1'b1;
        if (opcode == OPCODE_SWITCH) begin
          v.swap = r.armed;
          v.armed = 1'b0;
        end
      end else if (arm_ok) begin
        v.armed = 1'b1;
      end else begin
        bad_header = 1'b1;
      end
    end else if (consume) begin
      case (r.awaiting)
        STEER_ROW: begin
          v.beat = port_beat;
          v.shadow_write = 1'b1;
          v.awaiting = HEADER;
        end
        BITLOAD_LOW: begin
          v.low = port_beat;
          v.awaiting = BITLOAD_HIGH;
        end
        BITLOAD_HIGH: begin
          v.beat = port_beat;
          v.awaiting = HEADER;
          if (bitload_busy) begin
            v.bitload_waiting = 1'b1;
          end else begin
            v.bitload_write = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    // Count a cut message and a bad header on the same beat as two pulses.
    // The second one is held for a cycle, and never more than one is held,
    // because a cut needs a good header on the beat before.
    malformed_count = 2'(cut) + 2'(bad_header) + 2'(r.malformed_extra);
    v.malformed = malformed_count != 2'd0;
    v.malformed_extra = malformed_count[1];

    // Decode the incoming beat into ready as well, so that ready is already
    // low in the cycle after a command header is taken.
    command_in = upd_valid & upd_ready & upd_first & (upd_data[63:61] == 3'b010) & (upd_data[59:0] == '0);
    port_valid_next = (upd_valid & upd_ready) | (port_valid & r.bitload_waiting);
    ready_next = ~(command_in
                   | (port_valid & port_first & command_ok)
                   | r.command_lock
                   | command_busy
                   | (v.bitload_waiting & port_valid_next));

    rin = v;
  end

  assign shadow_write = r.shadow_write;
  assign shadow_row = r.fields[8:0];
  assign shadow_data = r.beat;
  assign bitload_write = r.bitload_write;
  assign bitload_macro = r.fields[2:0];
  assign bitload_row = r.fields[10:3];
  assign bitload_data = {r.beat, r.low};
  assign mask_write = r.mask_write;
  assign mask_group = r.fields[4:0];
  assign mask_value = r.fields[28:5];
  assign swap = r.swap;
  assign recalc_start = r.recalc_start;
  assign armed = r.armed;
  assign malformed = r.malformed;
  assign busy = port_valid
                | r.shadow_write
                | r.bitload_write
                | r.bitload_waiting
                | r.mask_write
                | r.swap
                | r.recalc_start
                | r.command_lock
                | r.malformed
                | r.malformed_extra;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

endmodule
