// Pattern library: byte access for the registers on port 0, eight-byte pattern loads on port 1.
module pattern_lib (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_library_n,    // the core reset, delayed past a library word

  // PORT 0 BYTE ACCESS
  input  wire        library_request,
  input  wire        library_write,
  input  wire [9:0]  library_address,
  input  wire [7:0]  library_write_data,
  output reg         library_done,
  output reg  [7:0]  library_read_data,

  // PORT 1 PATTERN LOADS
  input  wire [2:0]  load_request,
  input  wire [6:0]  load_pattern_0,
  input  wire [6:0]  load_pattern_1,
  input  wire [6:0]  load_pattern_2,
  output reg  [2:0]  load_done,
  output reg  [63:0] load_data
);

  // PORT 0 PIPELINE
  // Port 0 runs on the library writer's own reset, so a word that the writer
  // has begun reaches the macro whole across a core reset.
  reg       port0_enable;
  reg       port0_write;
  reg [9:0] port0_address;
  reg [7:0] port0_write_data;
  reg       port0_in_macro;
  reg       port0_read_in_macro;

  wire [7:0] port0_read_data;

  always @(posedge clk or negedge rst_library_n) begin
    if (!rst_library_n) begin
      port0_enable <= 1'b0;
      port0_in_macro <= 1'b0;
      library_done <= 1'b0;
    end else begin
      port0_enable <= library_request;
      port0_in_macro <= port0_enable;
      library_done <= port0_in_macro;
    end
  end

  always @(posedge clk) begin
    if (library_request) begin
      port0_write <= library_write;
      port0_address <= library_address;
      port0_write_data <= library_write_data;
    end
    port0_read_in_macro <= port0_enable && !port0_write;
    if (port0_read_in_macro) begin
      library_read_data <= port0_read_data;
    end
  end

  // LOAD ARBITER
  reg       load_busy;
  reg [2:0] load_client;
  reg [6:0] load_pattern;
  reg [3:0] load_issued;

  wire [2:0] grant = load_request[0] ? 3'b001 : load_request[1] ? 3'b010 : load_request[2] ? 3'b100 : 3'b000;
  wire [6:0] granted_pattern = load_request[0] ? load_pattern_0 : load_request[1] ? load_pattern_1 : load_pattern_2;
  wire start_load = !load_busy && (load_request != 3'b000);

  // PORT 1 ISSUE
  // An APB write to the byte that the load is about to read holds the read
  // back by one cycle. The macro's read result is undefined when both ports
  // meet on one address at one clock edge, and one cycle later it is the new byte.
  wire [6:0] issue_pattern = load_busy ? load_pattern : granted_pattern;
  wire [2:0] issue_byte = load_busy ? load_issued[2:0] : 3'd0;
  wire [9:0] issue_address = {issue_pattern, issue_byte};
  wire issue_wanted = start_load || (load_busy && !load_issued[3]);
  wire byte_conflict = library_request && library_write && (library_address == issue_address);
  wire issue = issue_wanted && !byte_conflict;

  reg       port1_enable;
  reg [9:0] port1_address;
  reg       port1_last;
  reg       port1_in_macro;
  reg       port1_last_in_macro;

  wire [7:0] port1_read_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_client <= 3'b000;
      load_issued <= 4'd0;
      port1_enable <= 1'b0;
      port1_last <= 1'b0;
      port1_in_macro <= 1'b0;
      port1_last_in_macro <= 1'b0;
      load_done <= 3'b000;
    end else begin
      if (start_load) begin
        load_busy <= 1'b1;
        load_client <= grant;
      end else if (load_done != 3'b000) begin
        load_busy <= 1'b0;
      end

      if (issue) begin
        load_issued <= {1'b0, issue_byte} + 4'd1;
      end else if (!load_busy) begin
        load_issued <= 4'd0;
      end

      port1_enable <= issue;
      port1_last <= issue && (issue_byte == 3'd7);
      port1_in_macro <= port1_enable;
      port1_last_in_macro <= port1_last;
      load_done <= port1_last_in_macro ? load_client : 3'b000;
    end
  end

  always @(posedge clk) begin
    if (start_load) begin
      load_pattern <= granted_pattern;
    end
    if (issue) begin
      port1_address <= issue_address;
    end
    if (port1_in_macro) begin
      load_data <= {port1_read_data, load_data[63:8]};
    end
  end

  // MACRO
  sram_1024x8 u_sram (
    .clk              (clk),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data)
  );

endmodule
