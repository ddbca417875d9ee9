// APB register file and its crossings

module ibf_apb_regs (
  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              rf_clk,
  input  logic              rf_rst_n,

  // APB4 slave
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [13:2]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // core registers
  output logic              core_run,
  output logic [2:0]        core_set,
  input  logic              set_settled,
  input  logic              bunch_done,
  input  logic              kick_drop,

  // coefficient window
  output logic              coef_request,
  output logic              coef_write,
  output logic [10:0]       coef_address,
  output logic [31:0]       coef_wdata,
  output logic [3:0]        coef_strobe,
  input  logic              coef_done,
  input  logic [31:0]       coef_rdata,
  input  logic              coef_busy,

  // rf registers and baselines
  output logic              rf_run,
  input  logic              frame_dropped,
  input  logic              framing_error,
  output logic [15:0][11:0] baseline_shadow,
  output logic              baseline_commit,
  input  logic              baseline_committed
);

  localparam logic [31:0] IDENTIFIER = 32'h4942_4601;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_CORE_WAIT,
    APB_RF_WAIT
  } apb_state_t;

  // pclk side
  apb_state_t  apb_state;
  logic        apb_reset_q;
  logic        apb_active;
  logic        apb_start;
  logic        apb_complete;
  logic        core_issue;
  logic        rf_issue;
  logic        commit_issue;
  logic [11:0] word_address;
  logic        select_id;
  logic        select_status;
  logic        select_baseline;
  logic        select_commit;
  logic        select_core;
  logic        select_core_writable;
  logic        select_coef;
  logic        select_rf;
  logic        select_rf_writable;
  logic        core_link_up;
  logic        rf_link_up;
  logic        apb_core_hold;
  logic        apb_core_clear;
  logic        apb_rf_hold;
  logic        apb_rf_clear;
  logic        apb_core_clear_now;
  logic        apb_rf_clear_now;
  logic        core_request_toggle;
  logic        rf_request_toggle;
  logic        commit_request_toggle;
  logic        core_ack_seen;
  logic        rf_ack_seen;
  logic        commit_ack_seen;
  logic        commit_pending;
  logic [11:0] core_address_hold;
  logic [31:0] core_wdata_hold;
  logic        core_write_hold;
  logic [3:0]  core_strobe_hold;
  logic [1:0]  rf_address_hold;
  logic        rf_wdata_hold;
  logic        rf_write_hold;

  // core side
  logic        core_apb_hold;
  logic        core_apb_clear;
  logic        core_link_running;
  logic        core_clear_now;
  logic        core_request_seen;
  logic        core_ack_toggle;
  logic        core_pending;
  logic        core_serve;
  logic        set_waiting;
  logic        set_delay;
  logic [31:0] bunch_count;
  logic [31:0] kick_drop_count;
  logic [31:0] core_rdata_hold;
  logic [31:0] core_register;

  // rf side
  logic        rf_apb_hold;
  logic        rf_apb_clear;
  logic        rf_link_running;
  logic        rf_clear_now;
  logic        rf_request_seen;
  logic        rf_ack_toggle;
  logic        rf_serve;
  logic        commit_request_seen;
  logic        commit_ack_toggle;
  logic [31:0] drop_count;
  logic [31:0] framing_count;
  logic [31:0] rf_rdata_hold;
  logic [31:0] rf_register;

  //--------------------------------------------------------------------
  // pclk side

  // link sides toward core and rf
  ibf_link u_core_link_apb (
    .clk        (pclk),
    .rst_n      (apb_rst_n),
    .quiet      (apb_state != APB_CORE_WAIT),
    .peer_hold  (core_apb_hold),
    .peer_clear (core_apb_clear),
    .hold       (apb_core_hold),
    .clear      (apb_core_clear),
    .running    (),
    .passing    (core_link_up),
    .clear_now  (apb_core_clear_now)
  );

  ibf_link u_rf_link_apb (
    .clk        (pclk),
    .rst_n      (apb_rst_n),
    .quiet      (apb_state != APB_RF_WAIT),
    .peer_hold  (rf_apb_hold),
    .peer_clear (rf_apb_clear),
    .hold       (apb_rf_hold),
    .clear      (apb_rf_clear),
    .running    (),
    .passing    (rf_link_up),
    .clear_now  (apb_rf_clear_now)
  );

  // acknowledge synchronizers
  ibf_sync #(
    .WIDTH (1)
  ) u_core_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack_toggle),
    .q     (core_ack_seen)
  );

  ibf_sync #(
    .WIDTH (1)
  ) u_rf_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (rf_ack_toggle),
    .q     (rf_ack_seen)
  );

  ibf_sync #(
    .WIDTH (1)
  ) u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (commit_ack_toggle),
    .q     (commit_ack_seen)
  );

  // Apply the local reset from the first pclk edge after it asserts, so that
  // the load enables of the hold, shadow and toggle registers change only at
  // clock edges. The release is not delayed.
  always_ff @(posedge pclk) begin
    apb_reset_q <= apb_rst_n;
  end

  assign apb_active = apb_rst_n | apb_reset_q;

  // Start in the setup phase, or in the access phase when the setup phase
  // fell into the last cycles of a reset, so that no transfer hangs.
  assign apb_complete = apb_psel & apb_penable & apb_pready;
  // Take no transfer while the reset acts, because the shadow and hold
  // registers have no reset of their own.
  assign apb_start    = apb_active & apb_psel & !apb_complete & (apb_state == APB_IDLE);
  assign word_address = apb_paddr;

  assign select_id            = word_address == 12'h000;
  assign select_status        = word_address == 12'h001;
  assign select_baseline      = word_address[11:4] == 8'h01;
  assign select_commit        = word_address == 12'h020;
  assign select_core          = word_address[11:2] == 10'h010;
  assign select_core_writable = select_core & !word_address[1];
  assign select_coef          = word_address[11];
  assign select_rf            = (word_address[11:2] == 10'h020) & (word_address[1:0] != 2'd3);
  assign select_rf_writable   = word_address == 12'h080;

  // requests that cross, only while their link runs
  assign core_issue   = apb_start & (select_coef | select_core) & core_link_up & !(apb_pwrite & select_core & !select_core_writable);
  assign rf_issue     = apb_start & select_rf & rf_link_up & !(apb_pwrite & !select_rf_writable);
  assign commit_issue = apb_start & select_commit & apb_pwrite & apb_pwdata[0] & !commit_pending & rf_link_up;

  // transfers and responses
  always_ff @(posedge pclk) begin
    if (!apb_active) begin
      apb_state      <= APB_IDLE;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
      commit_pending <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;

      // Keep the commit pending until the rf side has stopped, so that the
      // shadow values cannot change under a copy.
      if (apb_rf_clear_now | (commit_ack_seen == commit_request_toggle)) begin
        commit_pending <= 1'b0;
      end

      case (apb_state)
        APB_IDLE: begin
          if (apb_start) begin
            apb_pready <= 1'b1;
            if (select_id) begin
              apb_pslverr <= apb_pwrite;
              apb_prdata  <= apb_pwrite ? 32'd0 : IDENTIFIER;
            end else if (select_status) begin
              apb_pslverr <= apb_pwrite;
              apb_prdata  <= apb_pwrite ? 32'd0 : {29'd0, commit_pending, rf_link_up, core_link_up};
            end else if (select_baseline) begin
              apb_pslverr <= apb_pwrite & commit_pending;
              apb_prdata  <= apb_pwrite ? 32'd0 : {20'd0, baseline_shadow[word_address[3:0]]};
            end else if (select_commit) begin
              apb_pslverr <= apb_pwrite & (commit_pending | (apb_pwdata[0] & !rf_link_up));
              if (commit_issue) begin
                commit_pending <= 1'b1;
              end
            end else if (core_issue) begin
              apb_pready <= 1'b0;
              apb_state  <= APB_CORE_WAIT;
            end else if (rf_issue) begin
              apb_pready <= 1'b0;
              apb_state  <= APB_RF_WAIT;
            end else begin
              apb_pslverr <= 1'b1;
            end
          end
        end

        APB_CORE_WAIT: begin
          if (!core_link_up) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_IDLE;
          end else if (core_ack_seen == core_request_toggle) begin
            apb_pready <= 1'b1;
            apb_prdata <= core_write_hold ? 32'd0 : core_rdata_hold;
            apb_state  <= APB_IDLE;
          end
        end

        APB_RF_WAIT: begin
          if (!rf_link_up) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_IDLE;
          end else if (rf_ack_seen == rf_request_toggle) begin
            apb_pready <= 1'b1;
            apb_prdata <= rf_write_hold ? 32'd0 : rf_rdata_hold;
            apb_state  <= APB_IDLE;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Request toggles keep their value through a reset and are cleared only
  // by the link, so that the other side never sees a false request.
  always_ff @(posedge pclk) begin
    if (apb_core_clear_now) begin
      core_request_toggle <= 1'b0;
    end else if (core_issue) begin
      core_request_toggle <= !core_request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rf_clear_now) begin
      rf_request_toggle <= 1'b0;
    end else if (rf_issue) begin
      rf_request_toggle <= !rf_request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rf_clear_now) begin
      commit_request_toggle <= 1'b0;
    end else if (commit_issue) begin
      commit_request_toggle <= !commit_request_toggle;
    end
  end

  // held address and data, no reset
  always_ff @(posedge pclk) begin
    if (core_issue) begin
      core_address_hold <= word_address;
      core_wdata_hold   <= apb_pwdata;
      core_write_hold   <= apb_pwrite;
      core_strobe_hold  <= word_address[0] ? {2'b00, apb_pstrb[1:0]} : apb_pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (rf_issue) begin
      rf_address_hold <= word_address[1:0];
      rf_wdata_hold   <= apb_pwdata[0];
      rf_write_hold   <= apb_pwrite;
    end
  end

  // shadow baselines, no reset
  always_ff @(posedge pclk) begin
    if (apb_start & select_baseline & apb_pwrite & !commit_pending) begin
      baseline_shadow[word_address[3:0]] <= apb_pwdata[11:0];
    end
  end

  //--------------------------------------------------------------------
  // core side

  ibf_link u_apb_link_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .quiet      (!coef_busy),
    .peer_hold  (apb_core_hold),
    .peer_clear (apb_core_clear),
    .hold       (core_apb_hold),
    .clear      (core_apb_clear),
    .running    (),
    .passing    (core_link_running),
    .clear_now  (core_clear_now)
  );

  ibf_sync #(
    .WIDTH (1)
  ) u_core_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_request_toggle),
    .q     (core_request_seen)
  );

  assign core_pending = core_request_seen != core_ack_toggle;
  assign core_serve   = core_pending & core_link_running & !core_address_hold[11] & !set_waiting;

  // A granted coefficient access is held to its end even when the link
  // stops, because the coefficient store cannot abandon it.
  assign coef_request = core_pending & core_address_hold[11] & (core_link_running | coef_busy);
  assign coef_write   = core_write_hold;
  assign coef_address = core_address_hold[10:0];
  assign coef_wdata   = core_wdata_hold;
  assign coef_strobe  = core_strobe_hold;

  always_ff @(posedge core_clk) begin
    if (core_clear_now) begin
      core_ack_toggle <= 1'b0;
    end else if ((core_serve & !(core_write_hold & (core_address_hold[1:0] == 2'd1))) |
                 (set_waiting & !set_delay & set_settled & core_link_running) |
                 (coef_done & core_pending)) begin
      core_ack_toggle <= !core_ack_toggle;
    end
  end

  // core registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_run    <= 1'b0;
      core_set    <= 3'd0;
      set_waiting <= 1'b0;
      set_delay   <= 1'b0;
    end else begin
      set_delay <= 1'b0;
      if (core_serve & core_write_hold & (core_address_hold[1:0] == 2'd0)) begin
        core_run <= core_wdata_hold[0];
      end

      // set_settled follows core_set a cycle late, so sample it two cycles
      // after the write
      if (core_serve & core_write_hold & (core_address_hold[1:0] == 2'd1)) begin
        core_set    <= core_wdata_hold[2:0];
        set_waiting <= 1'b1;
        set_delay   <= 1'b1;
      end else if (core_clear_now | !core_link_running | (!set_delay & set_settled)) begin
        set_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bunch_count     <= 32'd0;
      kick_drop_count <= 32'd0;
    end else begin
      if (bunch_done) begin
        bunch_count <= bunch_count + 32'd1;
      end
      if (kick_drop) begin
        kick_drop_count <= kick_drop_count + 32'd1;
      end
    end
  end

  // read data held for pclk
  always_comb begin
    case (core_address_hold[1:0])
      2'd0:    core_register = {31'd0, core_run};
      2'd1:    core_register = {29'd0, core_set};
      2'd2:    core_register = bunch_count;
      default: core_register = kick_drop_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_serve) begin
      core_rdata_hold <= core_register;
    end else if (coef_done & core_pending) begin
      core_rdata_hold <= core_address_hold[0] ? {16'd0, coef_rdata[15:0]} : coef_rdata;
    end
  end

  //--------------------------------------------------------------------
  // rf side

  ibf_link u_apb_link_rf (
    .clk        (rf_clk),
    .rst_n      (rf_rst_n),
    .quiet      (1'b1),
    .peer_hold  (apb_rf_hold),
    .peer_clear (apb_rf_clear),
    .hold       (rf_apb_hold),
    .clear      (rf_apb_clear),
    .running    (),
    .passing    (rf_link_running),
    .clear_now  (rf_clear_now)
  );

  ibf_sync #(
    .WIDTH (1)
  ) u_rf_request_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (rf_request_toggle),
    .q     (rf_request_seen)
  );

  ibf_sync #(
    .WIDTH (1)
  ) u_commit_request_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (commit_request_toggle),
    .q     (commit_request_seen)
  );

  assign rf_serve        = (rf_request_seen != rf_ack_toggle) & rf_link_running;
  assign baseline_commit = (commit_request_seen != commit_ack_toggle) & rf_link_running;

  always_ff @(posedge rf_clk) begin
    if (rf_clear_now) begin
      rf_ack_toggle     <= 1'b0;
      commit_ack_toggle <= 1'b0;
    end else begin
      if (rf_serve) begin
        rf_ack_toggle <= !rf_ack_toggle;
      end
      if (baseline_committed) begin
        commit_ack_toggle <= !commit_ack_toggle;
      end
    end
  end

  // rf registers
  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      rf_run        <= 1'b0;
      drop_count    <= 32'd0;
      framing_count <= 32'd0;
    end else begin
      if (rf_serve & rf_write_hold & (rf_address_hold == 2'd0)) begin
        rf_run <= rf_wdata_hold;
      end
      if (frame_dropped) begin
        drop_count <= drop_count + 32'd1;
      end
      if (framing_error) begin
        framing_count <= framing_count + 32'd1;
      end
    end
  end

  always_comb begin
    case (rf_address_hold)
      2'd0:    rf_register = {31'd0, rf_run};
      2'd1:    rf_register = drop_count;
      default: rf_register = framing_count;
    endcase
  end

  always_ff @(posedge rf_clk) begin
    if (rf_serve) begin
      rf_rdata_hold <= rf_register;
    end
  end

endmodule
