// Elastic buffer of 16 SDR beats whose head register drives the SDR port.
module hdrp_out_buffer (
  input  logic        clk,
  input  logic        reset_in,

  // FORWARD MAPPER
  input  logic        map_valid,
  input  logic [39:0] map_data,
  input  logic [1:0]  map_user,
  input  logic        map_last,

  // SDR PORT
  output logic [39:0] sdr_out_tdata,
  output logic [1:0]  sdr_out_tuser,
  output logic        sdr_out_tlast,
  output logic        sdr_out_tvalid,
  input  logic        sdr_out_tready,

  // INPUT STAGE
  output logic        credit_return
);

  // The head holds one beat and the queue the other 15. The input stage admits a beat only with a
  // credit, so the queue cannot overflow and has no full flag.
  localparam int DEPTH = 15;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // QUEUE
  logic [42:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  count;
  logic        sent;
  logic        head_free;
  logic        queue_empty;
  logic        queue_write;
  logic        queue_read;

  assign sent = sdr_out_tvalid & sdr_out_tready;
  assign head_free = ~sdr_out_tvalid | sdr_out_tready;
  assign queue_empty = count == 4'd0;
  assign queue_read = head_free & ~queue_empty;
  assign queue_write = map_valid & ~(head_free & queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? '0 : write_pointer + 4'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? '0 : read_pointer + 4'd1;
      end
      count <= count + 4'(queue_write) - 4'(queue_read);
    end
  end

  // Every beat is written at the write pointer, which only moves when the beat stays in the queue. A
  // beat that goes straight to the head leaves a free slot behind, and sdr_out_tready, which arrives
  // late, reaches the pointer but not the storage.
  always_ff @(posedge clk) begin
    if (map_valid) begin
      queue[write_pointer] <= {map_user, map_last, map_data};
    end
  end

  // HEAD
  // An empty queue lets the mapper's beat straight into the head, so the buffer adds no cycle.
  // tuser and tlast are reset with tvalid, because the port must hold them low while tvalid is low.
  logic [42:0] head_next;
  logic        head_fill;

  assign head_next = queue_empty ? {map_user, map_last, map_data} : queue[read_pointer];
  assign head_fill = ~reset & (~queue_empty | map_valid);

  always_ff @(posedge clk) begin
    if (reset_in) begin
      sdr_out_tvalid <= 1'b0;
      sdr_out_tuser <= '0;
      sdr_out_tlast <= 1'b0;
    end else if (head_free) begin
      sdr_out_tvalid <= head_fill;
      sdr_out_tuser <= head_fill ? head_next[42:41] : 2'b00;
      sdr_out_tlast <= head_fill & head_next[40];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      sdr_out_tdata <= head_next[39:0];
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= sent;
    end
  end

endmodule
