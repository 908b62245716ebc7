// ============================================================================
// write_order_queue.sv : retires bank writes in issue order
// ============================================================================

// Writes to different banks can finish out of order behind reads, so a
// chunk is reported as written only once every earlier chunk is, to keep
// every ring's written run contiguous from its head.
module write_order_queue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alloc_valid,
  input  logic [5:0]      alloc_ring,
  output logic [3:0]      alloc_index,
  output logic            full,

  input  logic [3:0]      perform_valid,
  input  logic [3:0][3:0] perform_index,

  output logic [1:0]      retire_valid,
  output logic [1:0][5:0] retire_ring
);

  localparam int DEPTH = 16;

  logic [5:0] ring [DEPTH];
  logic       done [DEPTH];
  logic [3:0] retire_ptr;
  logic [4:0] count;

  // Completion this cycle or earlier
  logic [DEPTH-1:0] ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = done[i];
      for (int b = 0; b < 4; b++) begin
        if (perform_valid[b] && (perform_index[b] == 4'(i))) begin
          ready[i] = 1'b1;
        end
      end
    end
  end

  // Up to two retirements a cycle
  logic [3:0] second_ptr;
  logic       retire_first;
  logic       retire_second;

  assign second_ptr    = retire_ptr + 4'd1;
  assign retire_first  = (count != 5'd0) && ready[retire_ptr];
  assign retire_second = retire_first && (count > 5'd1) && ready[second_ptr];
  assign full          = count[4];

  // Allocation is the late input, so it only selects between two counts
  logic [4:0] count_kept;
  logic [4:0] count_added;

  assign count_kept  = count - {4'b0000, retire_first} - {4'b0000, retire_second};
  assign count_added = count_kept + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index  <= '0;
      retire_ptr   <= '0;
      count        <= '0;
      retire_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        done[i] <= 1'b0;
      end
    end else begin
      if (alloc_valid) begin
        alloc_index <= alloc_index + 4'd1;
      end
      retire_ptr   <= retire_ptr + {3'b000, retire_first} + {3'b000, retire_second};
      count        <= alloc_valid ? count_added : count_kept;
      retire_valid <= {retire_second, retire_first};
      for (int i = 0; i < DEPTH; i++) begin
        if ((retire_first && (retire_ptr == 4'(i))) || (retire_second && (second_ptr == 4'(i)))) begin
          done[i] <= 1'b0;
        end else if (ready[i]) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_ring[0] <= ring[retire_ptr];
    retire_ring[1] <= ring[second_ptr];
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      ring[alloc_index] <= alloc_ring;
    end
  end

endmodule
