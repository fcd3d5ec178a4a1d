// Command decoder

module tdca_cmd_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic        cfg_valid,
  output logic        cfg_all,
  output logic [1:0]  cfg_quadrant,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,

  input  logic [3:0]  quadrant_free,
  input  logic [3:0]  quadrant_busy,
  input  logic        readout_running,

  output logic [3:0]  acquire,
  output logic [3:0]  clear,
  output logic        readout_request,
  output logic [3:0]  readout_targets,
  output logic        status_request,
  output logic        bist_request,

  output logic [3:0]  refused,
  output logic        unknown_opcode,
  output logic        readout_overlap
);

  localparam logic [3:0] OP_WRITE   = 4'h1;
  localparam logic [3:0] OP_START   = 4'h2;
  localparam logic [3:0] OP_STOP    = 4'h3;
  localparam logic [3:0] OP_CLEAR   = 4'h4;
  localparam logic [3:0] OP_READOUT = 4'h5;
  localparam logic [3:0] OP_BIST    = 4'h6;
  localparam logic [3:0] OP_STATUS  = 4'h7;

  localparam logic [7:0] LAST_REGISTER = 8'h47;

  logic        word_valid;
  logic [31:0] word;
  logic        take;
  logic        in_payload;
  logic [7:0]  remaining;
  logic        writing;
  logic        write_all;
  logic [1:0]  write_quadrant;
  logic [7:0]  write_addr;

  logic [3:0]  opcode;
  logic        all;
  logic [1:0]  quadrant;
  logic [7:0]  length;
  logic [7:0]  address;
  logic [3:0]  targets;
  logic        header;
  logic        payload;

  assign take = word_valid;
  assign opcode = word[31:28];
  assign all = word[27];
  assign quadrant = word[26:25];
  assign length = word[23:16];
  assign address = word[7:0];
  assign targets = all ? 4'hF : 4'd1 << quadrant;
  assign header = take && !in_payload;
  assign payload = take && in_payload;

  // Ready from the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= 1'b1;
    end
  end

  // Register the stream at the port, so the decode has a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= cmd_valid && cmd_ready;
      word <= cmd_data;
    end
  end

  // Packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_payload <= 1'b0;
      remaining <= '0;
      writing <= 1'b0;
      write_all <= 1'b0;
      write_quadrant <= '0;
      write_addr <= '0;
    end else if (header) begin
      in_payload <= length != 8'd0;
      remaining <= length;
      writing <= opcode == OP_WRITE;
      write_all <= all;
      write_quadrant <= quadrant;
      write_addr <= address;
    end else if (payload) begin
      in_payload <= remaining != 8'd1;
      remaining <= remaining - 8'd1;
      write_addr <= write_addr + 8'd1;
    end
  end

  // Register writes, one payload word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_all <= 1'b0;
      cfg_quadrant <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= payload && writing && write_addr <= LAST_REGISTER;
      if (payload && writing) begin
        cfg_all <= write_all;
        cfg_quadrant <= write_quadrant;
        cfg_addr <= write_addr;
        cfg_data <= word;
      end
    end
  end

  // Operations of the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire <= '0;
      clear <= '0;
      readout_request <= 1'b0;
      readout_targets <= '0;
      status_request <= 1'b0;
      bist_request <= 1'b0;
      refused <= '0;
      unknown_opcode <= 1'b0;
      readout_overlap <= 1'b0;
    end else begin
      clear <= '0;
      readout_request <= 1'b0;
      status_request <= 1'b0;
      bist_request <= 1'b0;
      refused <= '0;
      unknown_opcode <= 1'b0;
      readout_overlap <= 1'b0;
      if (header) begin
        case (opcode)
          OP_WRITE: begin
          end
          OP_START: begin
            for (int q = 0; q < 4; q++) begin
              if (targets[q] && (quadrant_busy[q] || bist_request)) begin
                refused[q] <= 1'b1;
              end else if (targets[q]) begin
                acquire[q] <= 1'b1;
              end
            end
          end
          OP_STOP: begin
            acquire <= acquire & ~targets;
          end
          OP_CLEAR: begin
            for (int q = 0; q < 4; q++) begin
              if (targets[q] && (!quadrant_free[q] || acquire[q] || bist_request)) begin
                refused[q] <= 1'b1;
              end else if (targets[q]) begin
                clear[q] <= 1'b1;
              end
            end
          end
          OP_READOUT: begin
            if (readout_running || readout_request) begin
              readout_overlap <= 1'b1;
            end else begin
              readout_request <= 1'b1;
              readout_targets <= targets;
            end
          end
          OP_BIST: begin
            bist_request <= 1'b1;
          end
          OP_STATUS: begin
            status_request <= 1'b1;
          end
          default: begin
            unknown_opcode <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
