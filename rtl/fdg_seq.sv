// ============================================================================
// fdg_seq.sv : line sequencer, slot table and turn schedule
// ============================================================================

module fdg_seq
  import fdg_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Line commands
  input  logic                  cmd_valid,
  input  logic [31:0]           cmd_data,
  output logic                  cmd_ready,
  input  logic                  run_next,
  output logic                  command_error,

  // Slot status
  output logic [SLOTS-1:0]      slot_active,
  output logic [SLOTS-1:0]      slot_loaded,
  output logic                  lines_running,

  // Geometry tables, register port side
  input  logic                  geometry_request,
  input  logic                  geometry_write,
  input  logic                  geometry_table,
  input  logic [7:0]            geometry_word,
  input  logic [63:0]           table_write_data,
  output logic                  geometry_grant,
  output logic [63:0]           rxgeom_read_data,
  output logic [63:0]           txgeom_read_data,

  // Element reads for the next turn cycle
  output logic                  turn_read,
  output logic [BANKS*6-1:0]    turn_word,
  output logic [2:0]            turn_rotation,

  // Tags and focus, one cycle after the turn cycle
  output logic                  issue_valid,
  output logic [1:0]            issue_slot,
  output logic [2:0]            issue_group,
  output logic [COORD_W-1:0]    issue_focus_x,
  output logic [COORD_W-1:0]    issue_focus_z,
  output logic [ROOT_W-1:0]     issue_tx,

  // Transmit distance unit
  output logic                  feed_valid,
  output logic [1:0]            feed_slot,
  output logic [COORD_W-1:0]    feed_focus_x,
  output logic [COORD_W-1:0]    feed_focus_z,
  output logic [COORD_W-1:0]    feed_origin_x,
  output logic [COORD_W-1:0]    feed_origin_z,
  input  logic                  tx_valid,
  input  logic [1:0]            tx_slot,
  input  logic [ROOT_W-1:0]     tx_dist
);

  localparam int FOCUS_W = COORD_W + STEP_FRAC;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_LOADED,
    SLOT_STARTING,
    SLOT_ARMED,
    SLOT_ACTIVE
  } slot_state_t;

  // Slot table, gathered for indexing
  logic [SLOTS-1:0][2:0]         slot_state;
  logic [SLOTS-1:0][COORD_W-1:0] slot_focus_x;
  logic [SLOTS-1:0][COORD_W-1:0] slot_focus_z;
  logic [SLOTS-1:0][COORD_W-1:0] slot_origin_x;
  logic [SLOTS-1:0][COORD_W-1:0] slot_origin_z;
  logic [SLOTS-1:0][7:0]         slot_first;
  logic [SLOTS-1:0]              slot_probe;
  logic [SLOTS-1:0]              slot_live;
  logic [SLOTS-1:0][ROOT_W-1:0]  slot_tx;

  // ==========================================================================
  // Command register
  // ==========================================================================
  logic       accept;
  logic       ready_q;
  logic       reserved;
  logic       command_load;
  logic       command_clock;
  logic       command_full;
  logic       command_full_next;
  logic       move;
  logic [6:0] command_line;
  logic       command_table;
  logic [1:0] command_slot;
  logic       command_start;

  assign accept        = cmd_valid && cmd_ready;
  assign reserved      = |cmd_data[31:11];
  assign command_load  = accept && !reserved;

  fdg_clock_gate u_command_gate (
    .clk     (clk_core),
    .enable  (command_load),
    .scan_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_line  <= cmd_data[6:0];
    command_table <= cmd_data[7];
    command_slot  <= cmd_data[9:8];
    command_start <= cmd_data[10];
  end

  // Move into an idle or loaded slot
  assign move = command_full
             && (slot_state[command_slot] == SLOT_IDLE || slot_state[command_slot] == SLOT_LOADED);

  assign command_full_next = command_load || (command_full && !move);

  // The error is registered here, beside the command pins, since the status
  // register that records it is at the far end of the logic band
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_error <= 1'b0;
    end else begin
      command_error <= accept && reserved;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_full <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      command_full <= command_full_next;
      ready_q      <= run_next && !command_full_next;
    end
  end

  // rst_n is the second stage of the core reset synchroniser. Low, it clears
  // the block at the next edge, so ready is withheld in that cycle and no
  // command is transferred at the edge at which the reset acts.
  assign cmd_ready = ready_q && rst_n;

  // ==========================================================================
  // Frame counter
  // ==========================================================================
  logic [4:0] frame_count;
  logic [4:0] frame_next;
  logic       restart;
  logic       frame_start;

  // A start with no line running restarts the frame at 10. The cycle with
  // fc = 13, in which slot 0 is fed to the transmit distance unit and the
  // starting slots are armed, then follows the edge that writes the new
  // line's geometry into its slot.
  assign restart     = move && command_start && !lines_running;
  assign frame_next  = restart ? 5'd10 : frame_count + 5'd1;
  assign frame_start = (frame_next == 5'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_next;
    end
  end

  // ==========================================================================
  // Geometry reads
  // ==========================================================================
  logic       load_read;
  logic       load_capture;
  logic       load_write;
  logic [1:0] load_read_slot;
  logic [1:0] load_capture_slot;
  logic [1:0] load_write_slot;
  logic [7:0] move_word;
  logic       rxgeom_port;
  logic       txgeom_port;

  // A move loads both macros' address flops, and the register port takes
  // the first edge without one
  assign move_word      = {command_table, command_line};
  assign geometry_grant = geometry_request && !move;
  assign rxgeom_port    = geometry_grant && !geometry_table;
  assign txgeom_port    = geometry_grant && geometry_table;

  fdg_sram_256x64 u_rxgeom (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (move || (rxgeom_port && !geometry_write)),
    .write      (rxgeom_port && geometry_write),
    .address    (move ? move_word : geometry_word),
    .write_data (table_write_data),
    .read_data  (rxgeom_read_data)
  );

  fdg_sram_256x64 u_txgeom (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (move || (txgeom_port && !geometry_write)),
    .write      (txgeom_port && geometry_write),
    .address    (move ? move_word : geometry_word),
    .write_data (table_write_data),
    .read_data  (txgeom_read_data)
  );

  // Macro read at m + 1, capture at m + 2, slot registers at m + 3
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_read    <= 1'b0;
      load_capture <= 1'b0;
      load_write   <= 1'b0;
    end else begin
      load_read    <= move;
      load_capture <= load_read;
      load_write   <= load_capture;
    end
  end

  always_ff @(posedge clk_core) begin
    load_read_slot    <= command_slot;
    load_capture_slot <= load_read_slot;
    load_write_slot   <= load_capture_slot;
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  logic [1:0] turn_slot;
  logic [2:0] turn_group;

  assign turn_slot  = frame_count[4:3];
  assign turn_group = frame_count[2:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    slot_state_t        state;
    logic [1:0]         settle;
    logic               own;
    logic               mark;
    logic               arm;
    logic               turn_end;
    logic               finish;
    logic               load;
    logic               step;
    logic               tx_load;
    logic               geometry_clock;
    logic               focus_clock;
    logic               count_clock;
    logic               tx_clock;
    logic [STEP_W-1:0]  step_x;
    logic [STEP_W-1:0]  step_z;
    logic [COORD_W-1:0] origin_x;
    logic [COORD_W-1:0] origin_z;
    logic [7:0]         first;
    logic               probe;
    logic [FOCUS_W-1:0] focus_x;
    logic [FOCUS_W-1:0] focus_z;
    logic [COUNT_W-1:0] count;
    logic               live;
    logic [ROOT_W-1:0]  tx;

    assign own      = move && (command_slot == 2'(slot));
    assign mark     = move && command_start && (own || state == SLOT_LOADED);
    assign arm      = (frame_count == 5'd13) && (settle == 2'd0);
    assign turn_end = (frame_count == {2'(slot), 3'd7}) && (state == SLOT_ACTIVE);
    assign finish   = turn_end && (count <= COUNT_W'(1));
    assign load     = load_write && (load_write_slot == 2'(slot));
    assign step     = issue_valid && (issue_slot == 2'(slot)) && (issue_group == 3'd7);
    assign tx_load  = tx_valid && (tx_slot == 2'(slot));

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // Starting slots are armed at the end of the fc = 13 cycle and become
    // active at the next frame start. Activating them at fc = 13 would let
    // slots 1 to 3 run a turn in the rest of that frame, before their
    // transmit distance exists.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        state <= SLOT_IDLE;
      end else begin
        case (state)
          SLOT_IDLE,
          SLOT_LOADED: begin
            if (mark) begin
              state <= SLOT_STARTING;
            end else if (own) begin
              state <= SLOT_LOADED;
            end
          end
          SLOT_STARTING: begin
            if (arm) begin
              state <= SLOT_ARMED;
            end
          end
          SLOT_ARMED: begin
            if (frame_start) begin
              state <= SLOT_ACTIVE;
            end
          end
          SLOT_ACTIVE: begin
            if (finish) begin
              state <= SLOT_IDLE;
            end
          end
          default: begin
            state <= SLOT_IDLE;
          end
        endcase
      end
    end

    // A slot marked by a start is armed only from the third edge after that
    // move, when the command's own geometry has reached its slot. Every line
    // of one start command is then armed in the same frame, even while the
    // lines of an earlier start are still settling.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        settle <= '0;
      end else if (mark) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Geometry constants
    // ------------------------------------------------------------------------
    fdg_clock_gate u_geometry_gate (
      .clk     (clk_core),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (geometry_clock)
    );

    always_ff @(posedge geometry_clock) begin
      step_x   <= rxgeom_read_data[49:36];
      step_z   <= rxgeom_read_data[63:50];
      origin_x <= txgeom_read_data[17:0];
      origin_z <= txgeom_read_data[35:18];
      first    <= txgeom_read_data[43:36];
      probe    <= txgeom_read_data[44];
    end

    // ------------------------------------------------------------------------
    // Focus accumulators
    // ------------------------------------------------------------------------
    fdg_clock_gate u_focus_gate (
      .clk     (clk_core),
      .enable  (load || step),
      .scan_en (scan_en),
      .gclk    (focus_clock)
    );

    // The step lands on the edge at which the broadcast samples group 7
    always_ff @(posedge focus_clock) begin
      if (load) begin
        focus_x <= {rxgeom_read_data[17:0], {STEP_FRAC{1'b0}}};
        focus_z <= {rxgeom_read_data[35:18], {STEP_FRAC{1'b0}}};
      end else begin
        focus_x <= focus_x + FOCUS_W'(signed'(step_x));
        focus_z <= focus_z + FOCUS_W'(signed'(step_z));
      end
    end

    // ------------------------------------------------------------------------
    // Remaining focal points
    // ------------------------------------------------------------------------
    fdg_clock_gate u_count_gate (
      .clk     (clk_core),
      .enable  (load || turn_end),
      .scan_en (scan_en),
      .gclk    (count_clock)
    );

    // An idle slot's count is never read, so the last turn may wrap it. The
    // flag live follows count != 0 and keeps the count's compare off the
    // bank address path.
    always_ff @(posedge count_clock) begin
      if (load) begin
        count <= txgeom_read_data[56:45];
        live  <= (txgeom_read_data[56:45] != '0);
      end else begin
        count <= count - COUNT_W'(1);
        live  <= (count != COUNT_W'(1));
      end
    end

    // ------------------------------------------------------------------------
    // Transmit distance
    // ------------------------------------------------------------------------
    // Slot s is fed in the cycle fc = 8s + 13 (mod 32). Its result leaves T11
    // eleven edges later and is written here at the edge into fc = 8s + 25.
    // The slot's turn reads this register in the cycles fc = 8s + 1 to
    // 8s + 8, so the write falls 16 cycles after the last read of one turn
    // and 8 cycles before the first read of the next.
    fdg_clock_gate u_tx_gate (
      .clk     (clk_core),
      .enable  (tx_load),
      .scan_en (scan_en),
      .gclk    (tx_clock)
    );

    always_ff @(posedge tx_clock) begin
      tx <= tx_dist;
    end

    // ------------------------------------------------------------------------
    // Table view
    // ------------------------------------------------------------------------
    assign slot_state[slot]    = state;
    assign slot_focus_x[slot]  = focus_x[FOCUS_W-1:STEP_FRAC];
    assign slot_focus_z[slot]  = focus_z[FOCUS_W-1:STEP_FRAC];
    assign slot_origin_x[slot] = origin_x;
    assign slot_origin_z[slot] = origin_z;
    assign slot_first[slot]    = first;
    assign slot_probe[slot]    = probe;
    assign slot_live[slot]     = live;
    assign slot_tx[slot]       = tx;

    assign slot_active[slot] = (state == SLOT_ACTIVE);
    assign slot_loaded[slot] = (state == SLOT_LOADED) || (state == SLOT_STARTING) || (state == SLOT_ARMED);
  end

  always_comb begin
    lines_running = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] == SLOT_STARTING || slot_state[slot] == SLOT_ARMED || slot_state[slot] == SLOT_ACTIVE) begin
        lines_running = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Element reads, E-1
  // ==========================================================================
  // Computed from the next frame count, so that the banks' address flops
  // hold the turn's words during the turn cycle itself. The count is taken
  // without the restart, which keeps the command decode off this path. A
  // restart comes only while no line runs, and then no slot reads.
  logic [4:0] frame_step;
  logic [1:0] next_slot;
  logic [2:0] next_group;
  logic [2:0] next_state;
  logic [7:0] next_first;
  logic [4:0] next_line;

  assign frame_step = frame_count + 5'd1;
  assign next_slot  = frame_step[4:3];
  assign next_group = frame_step[2:0];
  assign next_state = slot_state[next_slot];
  assign next_first = slot_first[next_slot];
  assign next_line  = next_first[7:3] + {2'b00, next_group};

  // An armed slot is active from the frame start edge on
  assign turn_read = (next_state == SLOT_ACTIVE || (next_state == SLOT_ARMED && frame_step == 5'd0))
                  && slot_live[next_slot];

  assign turn_rotation = next_first[2:0];

  // Banks below the rotation read the aperture's next word
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_word
    logic wrap;

    assign wrap                   = (3'(bank) < next_first[2:0]);
    assign turn_word[6*bank +: 6] = {slot_probe[next_slot], next_line + {4'b0000, wrap}};
  end

  // ==========================================================================
  // Issue register, E0
  // ==========================================================================
  // A turn's tags, focus and transmit distance are presented in the cycle
  // after its turn cycle, so that the broadcast's stages at E1 and E2 meet
  // the element data at the tile inputs.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (slot_state[turn_slot] == SLOT_ACTIVE) && slot_live[turn_slot];
    end
  end

  always_ff @(posedge clk_core) begin
    issue_slot  <= turn_slot;
    issue_group <= turn_group;
  end

  assign issue_focus_x = slot_focus_x[issue_slot];
  assign issue_focus_z = slot_focus_z[issue_slot];
  assign issue_tx      = slot_tx[issue_slot];

  // ==========================================================================
  // Transmit distance feed
  // ==========================================================================
  logic [2:0] feed_state;

  assign feed_slot  = turn_slot - 2'd1;
  assign feed_state = slot_state[feed_slot];
  assign feed_valid = (turn_group == 3'd5)
                   && (feed_state == SLOT_STARTING || feed_state == SLOT_ARMED || feed_state == SLOT_ACTIVE);

  assign feed_focus_x  = slot_focus_x[feed_slot];
  assign feed_focus_z  = slot_focus_z[feed_slot];
  assign feed_origin_x = slot_origin_x[feed_slot];
  assign feed_origin_z = slot_origin_z[feed_slot];

endmodule
