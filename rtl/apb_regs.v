// APB register block: the APB slave on pclk and the register map in the core domain.
module apb_regs #(
  parameter CORR_LANES = 2
) (
  // APB SIDE
  input  wire        pclk,
  input  wire        rst_apb_n,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [11:0] apb_addr,
  input  wire [31:0] apb_wdata,
  output reg  [31:0] apb_rdata,
  output reg         apb_ready,
  output reg         apb_slverr,

  // CORE SIDE
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_library_n,    // the core reset, delayed past a library word

  // CONFIGURATION
  output reg  [9:0]  config_nom,
  output reg  [6:0]  config_cand_base,
  output reg  [4:0]  config_cand_count,
  output reg  [7:0]  config_thr_rel,
  output reg  [10:0] config_thr_abs,
  output reg  [2:0]  config_kp,
  output reg  [2:0]  config_ki,
  output reg  [3:0]  config_sb_shift,
  output reg  [10:0] config_burst_length,
  output reg  [1:0]  config_passes,

  // STATUS
  input  wire [15:0] slots_done,
  input  wire [15:0] slots_short,
  input  wire [15:0] slots_aborted,

  // LIBRARY PORT
  output wire        library_request,
  output wire        library_write,
  output wire [9:0]  library_address,
  output wire [7:0]  library_write_data,
  input  wire        library_done,
  input  wire [7:0]  library_read_data
);

  localparam [31:0] ID_VALUE = 32'h45524331;

  localparam [9:0] INDEX_NOM     = 10'd1;
  localparam [9:0] INDEX_CAND    = 10'd2;
  localparam [9:0] INDEX_THRESH  = 10'd3;
  localparam [9:0] INDEX_LOOP    = 10'd4;
  localparam [9:0] INDEX_BURST   = 10'd5;
  localparam [9:0] INDEX_DONE    = 10'd6;
  localparam [9:0] INDEX_SHORT   = 10'd7;
  localparam [9:0] INDEX_ABORTED = 10'd8;
  localparam [9:0] INDEX_INFO    = 10'd9;

  wire        source_start;
  wire        source_cancel;
  wire        source_idle;
  wire        source_done;
  wire [32:0] source_response;
  wire        target_start;
  wire [44:0] target_request;
  wire        target_done;
  wire [32:0] target_response;
  wire        core_running;

  // APB SIDE
  // The core's reset state is sampled on pclk. The slave waits two cycles
  // after its own reset so that this sample is valid before the first access.
  reg [1:0] awake;
  reg       waiting;                     // request sent, no response yet
  reg       held;                        // library write taken, not yet sent

  // A transfer is taken on apb_sel alone, which also catches an access whose
  // setup cycle fell inside the APB reset, so apb_enable carries nothing new.
  wire unused_apb_enable = apb_enable;

  wire id_access = apb_addr == 12'h000;
  wire library_write_access = apb_write && (apb_addr[11:10] == 2'b01) && (apb_addr[1:0] == 2'b00);
  wire transfer = apb_sel && awake[1] && !waiting && !held && !apb_ready;
  wire answer_local = transfer && (id_access || !core_running);
  wire take = transfer && !id_access && core_running;
  wire resume = held && core_running;

  assign source_start = (take || resume) && source_idle;
  assign source_cancel = waiting && !core_running;

  // RESPONSE AND CORE RESET
  // Every access that the core reset meets has its request level dropped.
  // The level is low again within three pclk edges of the reset's assertion
  // (120 ns), well inside the 200 ns minimum, so the target's synchronizer
  // leaves reset seeing no request and never performs a stale access. A
  // library write is then held with apb_ready at 0 and sent again once the
  // core runs, because the library writer finishes every word that it has
  // begun and the rewrite leaves the same word. Every other access is
  // answered with an error. A library write that waits for the previous
  // handshake to clear is held as well, so no write taken while the core
  // runs fails for its reset.
  wire cancel_error = source_cancel && !library_write_access;
  wire answered = waiting && source_done && !cancel_error;
  wire hold = library_write_access && ((take && !source_idle) || (source_cancel && !source_done));

  // A presetn reset clears the level at once, and within the same 200 ns
  // the target finishes the access it may have begun and drops its
  // acknowledge, so the source leaves reset with both levels low.
  always @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      awake <= 2'b00;
      waiting <= 1'b0;
      held <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      awake <= {awake[0], 1'b1};
      if (source_start) begin
        waiting <= 1'b1;
      end else if (source_cancel || source_done) begin
        waiting <= 1'b0;
      end
      if (source_start) begin
        held <= 1'b0;
      end else if (hold) begin
        held <= 1'b1;
      end
      apb_ready <= answer_local || cancel_error || answered;
      if (answer_local) begin
        apb_slverr <= !id_access || apb_write;
      end else if (cancel_error) begin
        apb_slverr <= 1'b1;
      end else if (answered) begin
        apb_slverr <= source_response[32];
      end else begin
        apb_slverr <= 1'b0;
      end
    end
  end

  always @(posedge pclk) begin
    if (answer_local) begin
      apb_rdata <= (id_access && !apb_write) ? ID_VALUE : 32'd0;
    end else if (cancel_error) begin
      apb_rdata <= 32'd0;
    end else if (answered) begin
      apb_rdata <= source_response[31:0];
    end
  end

  // Core running: a core flop that the core reset clears at once
  reg core_alive;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_2ff u_sync_core_state (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (core_alive),
    .q     (core_running)
  );

  // CROSSING
  cdc_handshake #(
    .REQUEST_WIDTH  (45),
    .RESPONSE_WIDTH (33)
  ) u_handshake (
    .source_clk      (pclk),
    .source_rst_n    (rst_apb_n),
    .source_start    (source_start),
    .source_cancel   (source_cancel),
    .source_request  ({apb_write, apb_addr, apb_wdata}),
    .source_idle     (source_idle),
    .source_done     (source_done),
    .source_response (source_response),
    .target_clk      (clk),
    .target_rst_n    (rst_core_n),
    .target_start    (target_start),
    .target_request  (target_request),
    .target_done     (target_done),
    .target_response (target_response)
  );

  // CORE SIDE DECODE
  wire        access_write = target_request[44];
  wire [11:0] access_address = target_request[43:32];
  wire [31:0] access_data = target_request[31:0];
  wire [9:0]  access_index = access_address[11:2];
  wire        aligned = access_address[1:0] == 2'b00;
  wire        library_access = aligned && (access_address[11:10] == 2'b01);

  wire [4:0]  new_cand_count = access_data[12:8];
  wire [10:0] new_burst_length = access_data[10:0];
  wire [1:0]  new_passes = access_data[17:16];

  reg        register_error;
  reg [31:0] register_value;

  always @(*) begin
    register_error = 1'b0;
    register_value = 32'd0;
    case (access_index)
      INDEX_NOM: begin
        register_value = {22'd0, config_nom};
        register_error = access_write && ((access_data[9:0] < 10'd96) || (access_data[9:0] > 10'd700));
      end
      INDEX_CAND: begin
        register_value = {19'd0, config_cand_count, 1'b0, config_cand_base};
        register_error = access_write && ((new_cand_count == 5'd0) || (new_cand_count > 5'd16));
      end
      INDEX_THRESH: begin
        register_value = {5'd0, config_thr_abs, 8'd0, config_thr_rel};
      end
      INDEX_LOOP: begin
        register_value = {20'd0, config_sb_shift, 1'b0, config_ki, 1'b0, config_kp};
      end
      INDEX_BURST: begin
        register_value = {14'd0, config_passes, 5'd0, config_burst_length};
        register_error = access_write && ((new_burst_length == 11'd0) || (new_burst_length > 11'd1024) || (new_passes == 2'd0));
      end
      INDEX_DONE: begin
        register_value = {16'd0, slots_done};
        register_error = access_write;
      end
      INDEX_SHORT: begin
        register_value = {16'd0, slots_short};
        register_error = access_write;
      end
      INDEX_ABORTED: begin
        register_value = {16'd0, slots_aborted};
        register_error = access_write;
      end
      INDEX_INFO: begin
        register_value = CORR_LANES;
        register_error = access_write;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
    if (!aligned) begin
      register_error = 1'b1;
    end
  end

  wire register_start = target_start && !library_access;
  wire register_update = register_start && access_write && !register_error;

  // CONFIGURATION REGISTERS
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_nom <= 10'd96;
      config_cand_base <= 7'd0;
      config_cand_count <= 5'd16;
      config_thr_rel <= 8'd16;
      config_thr_abs <= 11'd64;
      config_kp <= 3'd3;
      config_ki <= 3'd2;
      config_sb_shift <= 4'd8;
      config_burst_length <= 11'd1024;
      config_passes <= 2'd3;
    end else if (register_update) begin
      case (access_index)
        INDEX_NOM: begin
          config_nom <= access_data[9:0];
        end
        INDEX_CAND: begin
          config_cand_base <= access_data[6:0];
          config_cand_count <= new_cand_count;
        end
        INDEX_THRESH: begin
          config_thr_rel <= access_data[7:0];
          config_thr_abs <= access_data[26:16];
        end
        INDEX_LOOP: begin
          config_kp <= access_data[2:0];
          config_ki <= access_data[6:4];
          config_sb_shift <= access_data[11:8];
        end
        INDEX_BURST: begin
          config_burst_length <= new_burst_length;
          config_passes <= new_passes;
        end
        default: begin
        end
      endcase
    end
  end

  // LIBRARY WORD
  // The four bytes go to port 0 on consecutive cycles and come back in order.
  // The writer runs on its own delayed reset and finishes a word across a
  // core reset. Its request word stays put meanwhile, since the APB side
  // sends nothing new until the core runs again.
  reg [2:0]  library_issue;               // 4 when no byte is left to issue
  reg [1:0]  library_received;
  reg [23:0] library_word;

  wire library_start = target_start && library_access;
  wire library_last = library_done && (library_received == 2'd3);

  assign library_request = !library_issue[2];
  assign library_write = access_write;
  assign library_address = {access_address[9:2], library_issue[1:0]};
  assign library_write_data = access_data[8 * library_issue[1:0] +: 8];

  // library_start comes from flops on rst_core_n and can change at any time
  // when that reset asserts. Whatever part of a start the flops take, the
  // sequence goes on from a byte no later than the one due, with the same
  // request word, so the word is written whole or, from idle, not at all.
  always @(posedge clk or negedge rst_library_n) begin
    if (!rst_library_n) begin
      library_issue <= 3'd4;
      library_received <= 2'd0;
    end else begin
      if (library_start) begin
        library_issue <= 3'd0;
      end else if (library_request) begin
        library_issue <= library_issue + 3'd1;
      end
      if (library_start) begin
        library_received <= 2'd0;
      end else if (library_done) begin
        library_received <= library_received + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (library_done) begin
      library_word <= {library_read_data, library_word[23:8]};
    end
  end

  // RESPONSE
  assign target_done = register_start || library_last;
  assign target_response = library_last ? {1'b0, access_write ? 32'd0 : {library_read_data, library_word}}
                                        : {register_error, (register_error || access_write) ? 32'd0 : register_value};

endmodule
