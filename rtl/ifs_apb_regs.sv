// APB registers and the configuration crossing into the core clock.
// LAMBDA and RATE0..8 take writes at any time. A COMMIT write copies them into a
// holding register and raises a four-phase request, and the core side copies the
// holding register at a block boundary and acknowledges. After a reset of either
// domain the APB side sends the holding register again (the reset values after
// its own reset), and framing and tag events cross as toggles into sticky bits.
module ifs_apb_regs
  import ifs_pkg::*;
(
  input  logic                    pclk,
  input  logic                    apb_reset,
  input  logic                    scan_en,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    cfg_allow,
  output logic                    cfg_valid,
  output logic [LAMBDA_W-1:0]     cfg_lambda,
  output logic [PAIRS*RATE_W-1:0] cfg_rate,
  input  logic                    core_busy,
  input  logic                    ref_frame_event,
  input  logic                    src_frame_event,
  input  logic                    tag_mismatch_event
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
  localparam logic [11:0] ADDR_RATE0 = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h4B49_0100 + 32'(LANES);
  localparam logic [LAMBDA_W-1:0] LAMBDA_RESET = '0;
  localparam logic [RATE_W-1:0] RATE_RESET = '0;

  // spacing of event toggle changes in clk cycles, about three pclk periods
  localparam int EVENT_SPACING = 32;
  localparam int SPACING_W = $clog2(EVENT_SPACING);

  typedef logic [PAIRS-1:0][RATE_W-1:0] rate_table_t;

  logic              apb_logic_reset;
  logic              setup_or_wait;
  logic              write_access;
  logic              commit_setup;
  logic              commit_accept;
  logic              lambda_write;
  logic [PAIRS-1:0]  rate_write;
  logic              lambda_clk;
  logic [31:0]       read_value;
  logic [31:0]       status_word;

  logic [LAMBDA_W-1:0] lambda;
  rate_table_t         rate;
  logic [LAMBDA_W-1:0] holding_lambda;
  rate_table_t         holding_rate;

  logic              request;
  logic              resend;
  logic              reload;
  logic              ack_sync;
  logic              ack_seen;
  logic              resend_fire;
  logic              commit_pending;
  logic              holding_load;
  logic              holding_clk;
  logic              core_in_reset_seen;
  logic              busy_seen;

  logic [2:0]        event_toggle_sync;
  logic [2:0]        event_seen;
  logic [2:0]        event_set;
  logic [2:0]        status_sticky;
  logic [2:0]        sticky_clear;
  logic [1:0]        settle_count;
  logic              settle_load;
  logic              settle_clk;

  // sources of crossings; kept so that synthesis does not merge them with the engine's reset and busy flops
  (* keep *) logic   reset_ack;
  (* keep *) logic   core_in_reset;
  (* keep *) logic   busy;
  logic              request_sync;
  logic              reset_ack_sync;
  logic              reset_ack_low;
  logic              toggle_clear;
  logic              ack;
  logic              copy_config;
  logic [2:0]        event_toggle;
  logic [2:0]        event_arrival;
  logic [2:0]        event_pending;
  logic              event_flip;
  logic              toggle_load;
  logic              toggle_clk;
  logic [SPACING_W-1:0] spacing_count;
  logic              spacing_load;
  logic              spacing_clk;
  logic              config_clk;
  logic [LAMBDA_W-1:0] core_lambda;
  rate_table_t         core_rate;

  // pclk domain

  // reset distribution; apb_pready is its inverse, so it is low exactly while the logic is in reset
  always_ff @(posedge pclk) begin
    apb_logic_reset <= apb_reset;
    apb_pready <= !apb_reset;
  end

  // transfer phases
  assign setup_or_wait = apb_psel && (!apb_penable || !apb_pready);
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;
  assign commit_setup = apb_psel && !apb_penable && apb_pwrite && (apb_paddr == ADDR_COMMIT) && !apb_logic_reset;
  assign commit_accept = write_access && (apb_paddr == ADDR_COMMIT) && !apb_pslverr;

  // configuration registers, each behind its own clock gate
  assign lambda_write = write_access && (apb_paddr == ADDR_LAMBDA);

  ifs_clock_gate u_cg_lambda (.clk(pclk), .enable(apb_logic_reset || lambda_write), .test_enable(scan_en), .gclk(lambda_clk));

  always_ff @(posedge lambda_clk) begin
    if (apb_logic_reset) begin
      lambda <= LAMBDA_RESET;
    end else begin
      lambda <= apb_pwdata[LAMBDA_W-1:0];
    end
  end

  for (genvar n = 0; n < PAIRS; n++) begin : g_rate
    logic rate_clk;

    assign rate_write[n] = write_access && (apb_paddr == ADDR_RATE0 + 12'(4 * n));

    ifs_clock_gate u_cg_rate (.clk(pclk), .enable(apb_logic_reset || rate_write[n]), .test_enable(scan_en), .gclk(rate_clk));

    always_ff @(posedge rate_clk) begin
      if (apb_logic_reset) begin
        rate[n] <= RATE_RESET;
      end else begin
        rate[n] <= apb_pwdata[RATE_W-1:0];
      end
    end
  end

  // read data
  assign status_word = {21'b0, status_sticky, 5'b0, busy_seen, core_in_reset_seen, commit_pending};

  always_comb begin
    read_value = '0;
    case (apb_paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = status_word;
      ADDR_LAMBDA: read_value[LAMBDA_W-1:0] = lambda;
      default: begin
        for (int n = 0; n < PAIRS; n++) begin
          if (apb_paddr == ADDR_RATE0 + 12'(4 * n)) begin
            read_value[RATE_W-1:0] = rate[n];
          end
        end
      end
    endcase
  end

  // Read data and the COMMIT error are decided in the setup phase and held
  // through the access phase. The handshake state is kept still across that
  // boundary (see ack_seen and resend), so the error always matches the
  // commit_pending that software sees in the access phase.
  always_ff @(posedge pclk) begin
    if (setup_or_wait && !apb_pwrite) begin
      apb_prdata <= read_value;
    end else begin
      apb_prdata <= '0;
    end
  end

  always_ff @(posedge pclk) begin
    apb_pslverr <= setup_or_wait && apb_pwrite && (apb_paddr == ADDR_COMMIT) && commit_pending;
  end

  // handshake
  ifs_sync #(.WIDTH(1)) u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  ifs_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_in_reset_seen)
  );

  // answer to core_in_reset: the core side holds core_in_reset until this is seen
  always_ff @(posedge pclk) begin
    if (apb_logic_reset) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= core_in_reset_seen;
    end
  end

  always_ff @(posedge pclk) begin
    if (!commit_setup) begin
      ack_seen <= ack_sync;
    end
  end

  // An APB reset drops request at once, and an ack raised just before that can
  // reach ack_seen up to four cycles later, when a short reset may already have
  // ended. The resend therefore also waits for the settle window, so that such
  // a stale ack is never taken as the answer to the resend.
  assign commit_pending = request || ack_seen || resend;
  assign resend_fire = resend && !request && !ack_seen && !core_in_reset_seen && !apb_logic_reset && (settle_count == 2'd0);

  always_ff @(posedge pclk) begin
    if (apb_logic_reset) begin
      request <= 1'b0;
    end else if (commit_accept || resend_fire) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // A core reset seen in a COMMIT setup phase sets resend one cycle later, in
  // the access phase, so commit_pending cannot rise between the two phases.
  always_ff @(posedge pclk) begin
    if (apb_logic_reset) begin
      resend <= 1'b1;
    end else if (core_in_reset_seen && !commit_setup) begin
      resend <= 1'b1;
    end else if (resend_fire) begin
      resend <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_logic_reset) begin
      reload <= 1'b1;
    end else if (resend_fire) begin
      reload <= 1'b0;
    end
  end

  // holding register, stable while request or ack_seen is high; it keeps its value through an APB reset
  assign holding_load = commit_accept || (resend_fire && reload);

  ifs_clock_gate u_cg_holding (.clk(pclk), .enable(holding_load), .test_enable(scan_en), .gclk(holding_clk));

  always_ff @(posedge holding_clk) begin
    if (commit_accept) begin
      holding_lambda <= lambda;
      holding_rate <= rate;
    end else begin
      holding_lambda <= LAMBDA_RESET;
      holding_rate <= {PAIRS{RATE_RESET}};
    end
  end

  // status from the core
  ifs_sync #(.WIDTH(1)) u_sync_busy (
    .clk (pclk),
    .d   (busy),
    .q   (busy_seen)
  );

  ifs_sync #(.WIDTH(3)) u_sync_events (
    .clk (pclk),
    .d   (event_toggle),
    .q   (event_toggle_sync)
  );

  // Edges are not compared while the core is seen in reset, nor for three
  // cycles after that or after an APB reset. The core clears its toggles only
  // after reset_ack has answered core_in_reset and no later than core_in_reset
  // falls, so the cleared toggles arrive inside this window.
  assign settle_load = apb_logic_reset || core_in_reset_seen || (settle_count != 2'd0);

  ifs_clock_gate u_cg_settle (.clk(pclk), .enable(settle_load), .test_enable(scan_en), .gclk(settle_clk));

  always_ff @(posedge settle_clk) begin
    if (apb_logic_reset || core_in_reset_seen) begin
      settle_count <= 2'd3;
    end else begin
      settle_count <= settle_count - 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    event_seen <= event_toggle_sync;
  end

  assign event_set = (settle_count == 2'd0 && !core_in_reset_seen) ? (event_toggle_sync ^ event_seen) : 3'b000;
  assign sticky_clear = (write_access && apb_paddr == ADDR_STATUS) ? apb_pwdata[10:8] : 3'b000;

  // sticky bits; an event in the cycle of a clearing write wins
  always_ff @(posedge pclk) begin
    if (apb_logic_reset) begin
      status_sticky <= 3'b000;
    end else begin
      status_sticky <= (status_sticky & ~sticky_clear) | event_set;
    end
  end

  // clk domain

  // sources of the status crossings
  always_ff @(posedge clk) begin
    busy <= core_busy;
  end

  // core_in_reset rises with the core reset and stays high until the APB side
  // has answered it and the reset has ended, so that the APB side sees every
  // core reset however short, and sends the configuration again.
  ifs_sync #(.WIDTH(1)) u_sync_reset_ack (
    .clk (clk),
    .d   (reset_ack),
    .q   (reset_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_in_reset <= 1'b1;
    end else if (reset_ack_sync) begin
      core_in_reset <= 1'b0;
    end
  end

  // An answer counts for the toggles only once it has been low since
  // core_in_reset last fell, so a stale answer to an earlier reset never clears
  // them. A reset that ends on such an answer needs no clear: it follows the
  // earlier one before the resend, so no block has run and no toggle has moved.
  always_ff @(posedge clk) begin
    if (!reset_ack_sync) begin
      reset_ack_low <= 1'b1;
    end else if (!core_in_reset) begin
      reset_ack_low <= 1'b0;
    end
  end

  assign toggle_clear = core_in_reset && reset_ack_sync && reset_ack_low;

  ifs_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign copy_config = request_sync && !ack && cfg_allow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (copy_config) begin
      ack <= 1'b1;
      cfg_valid <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // core copy, loaded from the holding register while it is held still by the handshake
  ifs_clock_gate u_cg_config (.clk(clk), .enable(copy_config), .test_enable(scan_en), .gclk(config_clk));

  always_ff @(posedge config_clk) begin
    core_lambda <= holding_lambda;
    core_rate <= holding_rate;
  end

  assign cfg_lambda = core_lambda;
  assign cfg_rate = core_rate;

  // Event toggles, cleared once the APB side has answered the core reset. A toggle
  // flips at most once every EVENT_SPACING cycles, with events in between merged
  // into the next flip, so that the APB side samples every level and two close
  // events never cancel out. Merging is enough because the status bits are sticky.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_pending <= 3'b000;
    end else if (event_flip) begin
      event_pending <= event_arrival;
    end else begin
      event_pending <= event_pending | event_arrival;
    end
  end

  assign event_arrival = {tag_mismatch_event, src_frame_event, ref_frame_event};
  assign event_flip = (spacing_count == '0) && (event_pending != 3'b000);

  assign spacing_load = core_reset || event_flip || (spacing_count != '0);

  ifs_clock_gate u_cg_spacing (.clk(clk), .enable(spacing_load), .test_enable(scan_en), .gclk(spacing_clk));

  always_ff @(posedge spacing_clk) begin
    if (core_reset) begin
      spacing_count <= '0;
    end else if (event_flip) begin
      spacing_count <= SPACING_W'(EVENT_SPACING - 1);
    end else begin
      spacing_count <= spacing_count - 1'b1;
    end
  end

  assign toggle_load = toggle_clear || event_flip;

  ifs_clock_gate u_cg_toggle (.clk(clk), .enable(toggle_load), .test_enable(scan_en), .gclk(toggle_clk));

  always_ff @(posedge toggle_clk) begin
    if (toggle_clear) begin
      event_toggle <= 3'b000;
    end else begin
      event_toggle <= event_toggle ^ event_pending;
    end
  end

endmodule
