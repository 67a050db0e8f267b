// Line queue of one port: ring of line slots, offers, completions and B releases
//
// Closed lines take slots in ring order and become ready in the same order once
// both rows are written. The two oldest ready lines not yet popped are offered.
// Completions arrive in any order and set a bit per slot, and the free pointer
// only passes a completed slot, so it is also the oldest incomplete line that a
// fence waits for. B releases leave in AW order, a fence's once the free
// pointer has reached the end of the lines closed before or by it.
module iocb_line_queue #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        core_run,
  input  logic        scan_en,

  // line merge
  input  logic        alloc,
  output logic [4:0]  ring_tail,
  output logic        ring_space,
  input  logic        slot_write,
  input  logic [4:0]  slot_index,
  input  logic [33:0] slot_addr,
  input  logic [3:0]  slot_mask,
  input  logic [13:0] slot_deadline,
  input  logic        line_ready,
  input  logic        release_push,
  input  logic        release_fence,

  // offers to the scheduler
  output logic        line_head_valid,
  output logic [33:0] line_head_addr,
  output logic [3:0]  line_head_mask,
  output logic [13:0] line_head_deadline,
  output logic [4:0]  line_head_slot,
  output logic        line_next_valid,
  output logic [33:0] line_next_addr,
  output logic [3:0]  line_next_mask,
  output logic [13:0] line_next_deadline,
  output logic [4:0]  line_next_slot,
  input  logic        line_pop,
  input  logic        done_valid,
  input  logic [4:0]  done_slot,

  // response path
  output logic        release_write,

  output logic        busy
);

  // Ring pointers are {wrap, index} with the index counting to LINES - 1.
  function automatic logic [5:0] ring_next(input logic [5:0] pointer);
    logic [5:0] result;
    if (pointer[4:0] == 5'(LINES - 1)) begin
      result = {!pointer[5], 5'd0};
    end else begin
      result = pointer + 6'd1;
    end
    return result;
  endfunction

  function automatic logic [4:0] index_next(input logic [4:0] index);
    logic [4:0] result;
    if (index == 5'(LINES - 1)) begin
      result = 5'd0;
    end else begin
      result = index + 5'd1;
    end
    return result;
  endfunction

  function automatic logic [5:0] ring_distance(input logic [5:0] from, input logic [5:0] to);
    logic [6:0] difference;
    difference = {2'b0, to[4:0]} - {2'b0, from[4:0]};
    if (to[5] != from[5]) begin
      difference = difference + 7'(LINES);
    end
    if (difference[6]) begin
      difference = difference + 7'(2 * LINES);
    end
    return difference[5:0];
  endfunction

  typedef struct packed {
    logic [33:0] addr;
    logic [3:0]  mask;
    logic [13:0] deadline;
  } offer_t;

  // Slots
  // Each slot is loaded on a gated clock of its own.
  /* verilator lint_off MULTIDRIVEN */
  logic [LINES-1:0][33:0] slot_addr_q;
  logic [LINES-1:0][3:0]  slot_mask_q;
  logic [LINES-1:0][13:0] slot_deadline_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [LINES-1:0] complete_q;

  // Pointers
  logic [5:0] tail_q;
  logic [5:0] free_q;
  logic [5:0] pop_pointer_q;
  logic [4:0] pop_second_q;
  logic [4:0] pop_third_q;
  logic [4:0] pop_fourth_q;
  logic [4:0] ready_index_q;
  logic [5:0] occupancy_q;
  logic [5:0] ready_count_q;
  logic       free_go;

  // Inputs from the top
  logic       pop_seen_q;
  logic       done_seen_q;
  logic [4:0] done_slot_q;

  // Offers: the three oldest ready lines, of which the first two are shown
  offer_t     offer_q [3];
  offer_t     offer_d [3];
  offer_t     shifted [3];
  offer_t     fill;
  offer_t     refill;
  logic       head_valid_q;
  logic [4:0] head_slot_q;
  logic       next_valid_q;
  logic [4:0] next_slot_q;
  logic [5:0] ready_count_next;
  logic [5:0] kept;

  // B releases
  logic [3:0] release_head_q;
  logic [3:0] release_tail_q;
  logic [7:0] release_is_fence_q;
  logic [5:0] release_end_q [8];
  logic       fence_ready_q;
  logic       release_present;
  logic       head_is_fence;
  logic       fence_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen_q <= 1'b0;
      done_seen_q <= 1'b0;
      done_slot_q <= 5'd0;
    end else begin
      pop_seen_q <= line_pop;
      done_seen_q <= done_valid;
      done_slot_q <= done_slot;
    end
  end

  // Slot contents, written from the write buffer the cycle after allocation,
  // one clock gate a slot. The gates are held open by scan_en alone, since a
  // slot has no enable of its own and test_mode may be high in function.
  for (genvar i = 0; i < LINES; i++) begin : g_slot
    logic clk_slot;

    iocb_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write && slot_index == 5'(i)),
      .test_mode (scan_en),
      .gclk      (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_addr_q[i] <= slot_addr;
      slot_mask_q[i] <= slot_mask;
      slot_deadline_q[i] <= slot_deadline;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (alloc && tail_q[4:0] == 5'(i)) begin
        complete_q[i] <= 1'b0;
      end else if (done_seen_q && done_slot_q == 5'(i)) begin
        complete_q[i] <= 1'b1;
      end
    end
  end

  // Allocation, pops and frees
  assign free_go = complete_q[free_q[4:0]] && free_q != pop_pointer_q;
  assign ring_tail = tail_q[4:0];
  assign ring_space = occupancy_q != 6'(LINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 6'd0;
      free_q <= 6'd0;
      pop_pointer_q <= 6'd0;
      pop_second_q <= index_next(5'd0);
      pop_third_q <= index_next(index_next(5'd0));
      pop_fourth_q <= index_next(index_next(index_next(5'd0)));
      ready_index_q <= 5'd0;
      occupancy_q <= 6'd0;
      ready_count_q <= 6'd0;
    end else begin
      if (alloc) begin
        tail_q <= ring_next(tail_q);
      end
      if (free_go) begin
        free_q <= ring_next(free_q);
      end
      if (pop_seen_q) begin
        pop_pointer_q <= ring_next(pop_pointer_q);
        pop_second_q <= pop_third_q;
        pop_third_q <= pop_fourth_q;
        pop_fourth_q <= index_next(pop_fourth_q);
      end
      if (line_ready) begin
        ready_index_q <= index_next(ready_index_q);
      end
      occupancy_q <= occupancy_q + 6'(alloc) - 6'(free_go);
      ready_count_q <= ready_count_next;
    end
  end

  // Offers. A pop on the input is captured, then shifts the offer registers,
  // so the offer shows the change two cycles after the pop. The registers are
  // refilled from slots chosen by registered pointers only: a line that
  // becomes ready comes from the ready pointer, and the fourth oldest ready
  // line moves up into the third register after a pop.
  assign ready_count_next = ready_count_q + 6'(line_ready) - 6'(pop_seen_q);
  assign kept = ready_count_q - 6'(pop_seen_q);

  assign fill = {slot_addr_q[ready_index_q], slot_mask_q[ready_index_q],
                 slot_deadline_q[ready_index_q]};
  assign refill = {slot_addr_q[pop_fourth_q], slot_mask_q[pop_fourth_q],
                   slot_deadline_q[pop_fourth_q]};

  always_comb begin
    shifted[0] = pop_seen_q ? offer_q[1] : offer_q[0];
    shifted[1] = pop_seen_q ? offer_q[2] : offer_q[1];
    shifted[2] = pop_seen_q ? refill : offer_q[2];
    for (int k = 0; k < 3; k++) begin
      if (kept > 6'(k)) begin
        offer_d[k] = shifted[k];
      end else if (line_ready && kept == 6'(k)) begin
        offer_d[k] = fill;
      end else begin
        offer_d[k] = offer_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        offer_q[k] <= '0;
      end
      head_valid_q <= 1'b0;
      head_slot_q <= 5'd0;
      next_valid_q <= 1'b0;
      next_slot_q <= 5'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        offer_q[k] <= offer_d[k];
      end
      head_valid_q <= ready_count_next != 6'd0;
      head_slot_q <= pop_seen_q ? pop_second_q : pop_pointer_q[4:0];
      next_valid_q <= ready_count_next > 6'd1;
      next_slot_q <= pop_seen_q ? pop_third_q : pop_second_q;
    end
  end

  assign line_head_valid = head_valid_q;
  assign line_head_addr = offer_q[0].addr;
  assign line_head_mask = offer_q[0].mask;
  assign line_head_deadline = offer_q[0].deadline;
  assign line_head_slot = head_slot_q;
  assign line_next_valid = next_valid_q;
  assign line_next_addr = offer_q[1].addr;
  assign line_next_mask = offer_q[1].mask;
  assign line_next_deadline = offer_q[1].deadline;
  assign line_next_slot = next_slot_q;

  // B releases in AW order. A fence entry holds the tail as it stood when its
  // own lines had taken their slots. The fence check is registered and only
  // acts while its entry stays at the head, which is safe because the free
  // pointer never moves back past it.
  assign release_present = release_head_q != release_tail_q;
  assign head_is_fence = release_is_fence_q[release_head_q[2:0]];
  assign fence_passed = occupancy_q <= ring_distance(release_end_q[release_head_q[2:0]], tail_q);
  assign release_write = core_run && release_present && (!head_is_fence || fence_ready_q);

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_is_fence_q[release_tail_q[2:0]] <= release_fence;
      release_end_q[release_tail_q[2:0]] <= tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_head_q <= 4'd0;
      release_tail_q <= 4'd0;
      fence_ready_q <= 1'b0;
    end else if (!core_run) begin
      release_head_q <= release_tail_q;
      fence_ready_q <= 1'b0;
    end else begin
      if (release_push) begin
        release_tail_q <= release_tail_q + 4'd1;
      end
      if (release_write) begin
        release_head_q <= release_head_q + 4'd1;
      end
      fence_ready_q <= release_present && head_is_fence && fence_passed && !release_write;
    end
  end

  assign busy = occupancy_q != 6'd0 || release_present || pop_seen_q || done_seen_q;

  // Checks
  assert property (@(posedge clk) disable iff (!checks_on)
    occupancy_q <= 6'(LINES) && occupancy_q == ring_distance(free_q, tail_q))
    else $error("line queue: ring occupancy %0d out of range", occupancy_q);

  assert property (@(posedge clk) disable iff (!checks_on)
    !alloc || ring_space)
    else $error("line queue: slot taken from a full ring");

  assert property (@(posedge clk) disable iff (!checks_on)
    ready_count_q <= ring_distance(pop_pointer_q, tail_q))
    else $error("line queue: more ready lines than allocated ones");

  assert property (@(posedge clk) disable iff (!checks_on)
    ready_count_q == ring_distance({1'b0, pop_pointer_q[4:0]}, {ready_index_q < pop_pointer_q[4:0],
                                                              ready_index_q})
    || (ready_count_q == 6'(LINES) && ready_index_q == pop_pointer_q[4:0]))
    else $error("line queue: ready lines do not end at the ready pointer");

  assert property (@(posedge clk) disable iff (!checks_on)
    !pop_seen_q || ready_count_q != 6'd0)
    else $error("line queue: pop with no line offered");

  assert property (@(posedge clk) disable iff (!checks_on)
    !done_seen_q || !complete_q[done_slot_q])
    else $error("line queue: slot %0d completed twice", done_slot_q);

  assert property (@(posedge clk) disable iff (!checks_on)
    !release_push || release_tail_q - release_head_q < 4'd8)
    else $error("line queue: B release list overflow");

endmodule
