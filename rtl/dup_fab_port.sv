module dup_fab_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic        tlast,
  output logic        tready,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_pop
);

  localparam int SLOTS = 4;

  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;

  logic [32:0] queue [SLOTS];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  count;
  logic        take;
  logic [3:0]  committed;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_last <= 1'b0;
    end else begin
      port_valid <= tvalid && tready;
      port_data <= tdata;
      port_last <= tlast;
    end
  end

  // beat queue
  assign take = beat_pop && beat_valid;
  assign beat_valid = count != 3'd0;
  assign {beat_last, beat_data} = queue[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        queue[slot] <= '0;
      end
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        queue[write_slot] <= {port_last, port_data};
        write_slot <= write_slot + 2'd1;
      end
      if (take) begin
        read_slot <= read_slot + 2'd1;
      end
      count <= count + {2'd0, port_valid} - {2'd0, take};
    end
  end

  // tready is registered, so it allows for the beat in the port register and
  // the one that the current tready may still bring in
  assign committed = {1'b0, count} + {3'd0, port_valid} + {3'd0, tready} - {3'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= run && committed < 4'(SLOTS);
    end
  end

endmodule
