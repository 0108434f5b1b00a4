// ============================================================================
// fdg_regs.sv : register port, control and status
// ============================================================================

module fdg_regs
  import fdg_pkg::*;
(
  input  logic             clk_cfg,
  input  logic             rst_cfg_n,
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  // Register port, clk_cfg
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [11:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  // Control and status, clk_core
  output logic             run_next,
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_loaded,
  input  logic             lines_running,
  input  logic             command_error,

  // Tables
  output logic [63:0]      table_write_data,
  output logic [BANKS-1:0] elem_select,
  output logic             elem_write,
  output logic [2:0]       elem_bank,
  output logic [5:0]       elem_word,
  input  logic [63:0]      elem_read_data,
  output logic             geometry_request,
  output logic             geometry_write,
  output logic             geometry_table,
  output logic [7:0]       geometry_word,
  input  logic             geometry_grant,
  input  logic [63:0]      rxgeom_read_data,
  input  logic [63:0]      txgeom_read_data
);

  // ==========================================================================
  // Port side, clk_cfg
  // ==========================================================================
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQ,
    CFG_ACK,
    CFG_DROP
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        req_level;
  logic        ack_level;
  logic        ack_sync;
  logic        hold_load;
  logic        hold_clock;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        rdata_load;
  logic        rdata_clock;
  logic [31:0] read_hold;

  fdg_sync u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // Hold registers, read by the core while req_level is high
  assign hold_load = (cfg_state == CFG_IDLE) && cfg_req && !ack_sync;

  fdg_clock_gate u_hold_gate (
    .clk     (clk_cfg),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_addr  <= cfg_addr;
    hold_write <= cfg_write;
    hold_wdata <= cfg_wdata;
  end

  // Four-phase handshake
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_state <= CFG_IDLE;
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (hold_load) begin
            req_level <= 1'b1;
            cfg_state <= CFG_REQ;
          end
        end
        CFG_REQ: begin
          if (ack_sync) begin
            cfg_ack   <= 1'b1;
            cfg_state <= CFG_ACK;
          end
        end
        CFG_ACK: begin
          if (!cfg_req) begin
            req_level <= 1'b0;
            cfg_state <= CFG_DROP;
          end
        end
        CFG_DROP: begin
          if (!ack_sync) begin
            cfg_ack   <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Read data, taken from the core while ack_level is high. The reset term
  // keeps the load off at the edge where a port reset clears the state, since
  // the acknowledge does not rise there either.
  assign rdata_load = rst_cfg_n && (cfg_state == CFG_REQ) && ack_sync && !hold_write;

  fdg_clock_gate u_rdata_gate (
    .clk     (clk_cfg),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    cfg_rdata <= read_hold;
  end

  // ==========================================================================
  // Core side, clk_core
  // ==========================================================================
  typedef enum logic [3:0] {
    CORE_IDLE,
    CORE_PREPARE,
    CORE_ISSUE,
    CORE_MACRO,
    CORE_CAPTURE,
    CORE_GATHER,
    CORE_SELECT,
    CORE_RETURN,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        req_sync;
  logic        accept;
  logic        access_clock;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        refused;
  logic [31:0] staging;

  fdg_sync u_req_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  // --------------------------------------------------------------------------
  // Access copy
  // --------------------------------------------------------------------------
  assign accept = (core_state == CORE_IDLE) && req_sync;

  fdg_clock_gate u_access_gate (
    .clk     (clk_core),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  // Element tables are refused while any line is starting or running
  always_ff @(posedge access_clock) begin
    access_addr  <= hold_addr;
    access_write <= hold_write;
    access_wdata <= hold_wdata;
    refused      <= (hold_addr[11:10] == 2'b00) && lines_running;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic is_elem;
  logic is_geometry;
  logic is_control;
  logic is_status;
  logic half;
  logic elem_allowed;
  logic table_access;
  logic prepare;
  logic issue;
  logic granted;
  logic complete;
  logic elem_issued;

  assign is_elem      = (access_addr[11:10] == 2'b00);
  assign is_geometry  = (access_addr[11:10] == 2'b01);
  assign is_control   = (access_addr == 12'h800);
  assign is_status    = (access_addr == 12'h801);
  assign half         = access_addr[0];
  assign elem_allowed = is_elem && !refused;

  // Reads and high-half writes go to a macro, low-half writes stop at staging
  assign table_access = (elem_allowed || is_geometry) && (!access_write || half);
  assign prepare      = (core_state == CORE_PREPARE);
  assign issue        = (core_state == CORE_ISSUE);

  assign elem_bank = access_addr[3:1];
  assign granted   = elem_issued || geometry_grant;
  assign complete  = (issue && !table_access) || (core_state == CORE_RETURN);

  // --------------------------------------------------------------------------
  // Table request
  // --------------------------------------------------------------------------
  // The request is registered at the end of the prepare cycle, so that the
  // macros' address flops, spread along the block, get a whole cycle from
  // these registers and not from the decode at the port.
  logic       request_load;
  logic       request_clock;
  logic       request_write;
  logic [2:0] request_bank;

  assign request_load = prepare && table_access;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      elem_issued      <= 1'b0;
      geometry_request <= 1'b0;
    end else if (request_load) begin
      elem_issued      <= elem_allowed;
      geometry_request <= is_geometry;
    end else begin
      elem_issued      <= 1'b0;
      geometry_request <= geometry_request && !geometry_grant;
    end
  end

  fdg_clock_gate u_request_gate (
    .clk     (clk_core),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  // Bank selects, decoded after the registers so that these lie between
  // the port and the banks and each decode lies at its bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    assign elem_select[bank] = elem_issued && (request_bank == 3'(bank));
  end

  assign elem_write     = request_write;
  assign geometry_write = request_write;

  always_ff @(posedge request_clock) begin
    request_bank     <= elem_bank;
    request_write    <= access_write;
    elem_word        <= {access_addr[9], access_addr[8:4]};
    geometry_table   <= access_addr[9];
    geometry_word    <= access_addr[8:1];
    table_write_data <= {access_wdata, staging};
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // Counted from the accepting edge a, a table access loads the request
  // registers at a + 1 and the macro's address flops at a + 2. The macro
  // reads at a + 3, the capture flops take the word at a + 4, the gather
  // register at a + 5, the selected half at a + 6 and the read-data hold
  // register at a + 7, with the acknowledge. The gather and select registers
  // split the return path, which crosses the block from the macros at its
  // ends. A geometry access can wait one cycle for a line load, so every
  // access completes within eight edges, which the configuration reset
  // length allows for.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      ack_level  <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (accept) begin
            core_state <= CORE_PREPARE;
          end
        end
        CORE_PREPARE: begin
          core_state <= CORE_ISSUE;
        end
        CORE_ISSUE: begin
          if (!table_access && req_sync) begin
            ack_level  <= 1'b1;
            core_state <= CORE_DONE;
          end else if (!table_access) begin
            core_state <= CORE_IDLE;
          end else if (granted) begin
            core_state <= CORE_MACRO;
          end
        end
        CORE_MACRO: begin
          core_state <= CORE_CAPTURE;
        end
        CORE_CAPTURE: begin
          core_state <= CORE_GATHER;
        end
        CORE_GATHER: begin
          core_state <= CORE_SELECT;
        end
        CORE_SELECT: begin
          core_state <= CORE_RETURN;
        end
        CORE_RETURN: begin
          if (req_sync) begin
            ack_level  <= 1'b1;
            core_state <= CORE_DONE;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_DONE: begin
          if (!req_sync) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------
  logic staging_load;
  logic staging_clock;

  // No reset, so that a write served again after a reset writes the same word
  assign staging_load = issue && access_write && !half && (elem_allowed || is_geometry);

  fdg_clock_gate u_staging_gate (
    .clk     (clk_core),
    .enable  (staging_load),
    .scan_en (scan_en),
    .gclk    (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= access_wdata;
  end

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------
  logic run;
  logic control_write;
  logic status_write;
  logic status_read;
  logic table_event;
  logic table_error;
  logic table_reported;
  logic command_flag;
  logic command_reported;

  assign control_write = issue && is_control && access_write;
  assign status_write  = issue && is_status && access_write;
  assign status_read   = issue && is_status && !access_write;
  assign table_event   = issue && is_elem && refused;

  assign run_next = control_write ? access_wdata[0] : run;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // An event clears the reported mark, so that a clear written after it
  // cannot remove an error the host has not yet read
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      table_error    <= 1'b0;
      table_reported <= 1'b0;
    end else if (table_event) begin
      table_error    <= 1'b1;
      table_reported <= 1'b0;
    end else if (status_write && access_wdata[8] && table_reported) begin
      table_error    <= 1'b0;
      table_reported <= 1'b0;
    end else if (status_read && table_error) begin
      table_reported <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_flag     <= 1'b0;
      command_reported <= 1'b0;
    end else if (command_error) begin
      command_flag     <= 1'b1;
      command_reported <= 1'b0;
    end else if (status_write && access_wdata[9] && command_reported) begin
      command_flag     <= 1'b0;
      command_reported <= 1'b0;
    end else if (status_read && command_flag) begin
      command_reported <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data hold
  // --------------------------------------------------------------------------
  logic [63:0] table_word;
  logic [31:0] table_half;
  logic [31:0] read_value;
  logic        read_load;
  logic        read_clock;

  assign table_word = is_elem        ? elem_read_data
                    : access_addr[9] ? txgeom_read_data
                    :                  rxgeom_read_data;

  // Whole word, one edge before the selected half
  logic [63:0] table_gather;
  logic        gather_clock;

  fdg_clock_gate u_gather_gate (
    .clk     (clk_core),
    .enable  (core_state == CORE_GATHER),
    .scan_en (scan_en),
    .gclk    (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    table_gather <= table_word;
  end

  assign table_half = half ? table_gather[63:32] : table_gather[31:0];

  // Selected half, one edge before the hold register
  logic [31:0] table_select;
  logic        select_clock;

  fdg_clock_gate u_select_gate (
    .clk     (clk_core),
    .enable  (core_state == CORE_SELECT),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    table_select <= table_half;
  end

  // Refused element reads and unmapped addresses return 0
  assign read_value = table_access ? table_select
                    : is_control   ? {31'd0, run}
                    : is_status    ? {22'd0, command_flag, table_error, slot_loaded, slot_active}
                    :                32'd0;

  assign read_load = complete && !access_write;

  fdg_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_hold <= read_value;
  end

endmodule
