// Decoder agent for the bench

module pip_decoder_agent #(
  parameter int INDEX = 0
) (
  input  logic        fab_quiet,
  input  int          fab_resets,
  output logic        push_req,
  input  logic        push_ack,
  output logic [39:0] push_base,
  output logic [63:0] push_ts,
  input  logic        rel_req,
  output logic        rel_ack,
  input  logic [39:0] rel_base
);

  timeunit 1ns;
  timeprecision 1ps;

  import pip_model_pkg::*;
  import pip_bench_pkg::*;

  // settings the tests change
  real release_delay_min = 1.0;
  real release_delay_max = 12.0;
  real release_drop_min = 1.0;
  real release_drop_max = 12.0;
  realtime ack_timeout = 200000.0;
  realtime raise_at = -1.0;
  realtime ack_time = -1.0;
  realtime request_time = -1.0;

  logic [39:0] pool [$];
  semaphore turn = new(1);
  bit pushing = 0;
  int pushes = 0;
  int pushes_cut = 0;
  int releases = 0;

  scoreboard board;

  initial begin
    board = get_board();
    push_req = 0;
    push_base = {$urandom, $urandom};
    push_ts = {$urandom, $urandom};
    rel_ack = 0;
  end

  function automatic real pick(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  function automatic bit owned(logic [39:0] base);
    return board.owner_of(base) == OWNER_DECODER;
  endfunction

  // Find a buffer that the decoder owns, waiting for a release if need be.
  task automatic free_buffer(output logic [39:0] base);
    forever begin
      foreach (pool[i])
        if (owned(pool[i])) begin
          base = pool[i];
          pool.delete(i);
          pool.push_back(base);
          return;
        end
      #20;
    end
  endtask

  // Start from random handshake levels, as a decoder may be when the block comes out of reset.
  function automatic void random_start();
    push_req = 1'($urandom);
    push_base = {$urandom, $urandom};
    push_ts = {$urandom, $urandom};
    rel_ack = 1'($urandom);
  endfunction

  // Finish what a random start left open: the port answers a raised push_req without taking it.
  task automatic settle_start();
    if (rel_ack) begin
      #(pick(release_drop_min, release_drop_max));
      rel_ack = 0;
    end
    if (push_req) begin
      wait (push_ack === 1'b1);
      #(pick(0.1, 3.0));
      push_req = 0;
      wait (push_ack === 1'b0);
    end
  endtask

  // Push one frame. taken is low when a reset of the fabric cut the handshake.
  task automatic push(logic [39:0] base, logic [63:0] timestamp, bit uncertain, output bit taken);
    entry_t entry;
    int resets_before;
    bit raised_in_reset;
    realtime started;

    // refuse a second push while one is open
    if (pushing) begin
      board.fail($sformatf("decoder %0d push of %h started while another push was open", INDEX, base));
      taken = 0;
      return;
    end
    pushing = 1;

    entry.base = base;
    entry.timestamp = timestamp;
    entry.generation = board.new_content(base);
    push_base = base;
    push_ts = timestamp;
    // raise_at places push_req at a set time, once
    if (raise_at > $realtime + 0.1)
      #(raise_at - $realtime);
    else
      #(pick(0.1, 2.0));
    raise_at = -1.0;
    resets_before = fab_resets;
    // A request raised in the fabric reset is answered without being taken. One raised within
    // eight fabric cycles of the reset's end may meet the port still quiet, so either outcome
    // is accepted there.
    raised_in_reset = board.fab_in_reset;
    if (!raised_in_reset && $realtime - board.fab_reset_end < 10.0)
      uncertain = 1;
    if (!uncertain && !raised_in_reset)
      board.push_requested(INDEX, entry);
    push_req = 1;
    started = $realtime;
    request_time = started;
    fork
      wait (push_ack === 1'b1);
      #(ack_timeout);
    join_any
    disable fork;
    ack_time = $realtime;
    if (push_ack !== 1'b1) begin
      board.fail($sformatf("decoder %0d push of %h never acknowledged", INDEX, base));
      taken = 0;
    end else if (fab_resets != resets_before || raised_in_reset) begin
      pushes_cut++;
      taken = 0;
    end else if (uncertain) begin
      board.buffers[region_of(base)].owner = OWNER_COMPOSITOR;
      board.buffers[region_of(base)].uncertain = 1;
      taken = 1;
    end else begin
      board.push_acknowledged(INDEX, entry);
      taken = 1;
    end
    #(pick(0.1, 3.0));
    push_base = {$urandom, $urandom};
    push_ts = {$urandom, $urandom};
    push_req = 0;
    fork
      wait (push_ack === 1'b0);
      #(ack_timeout);
    join_any
    disable fork;
    if (push_ack !== 1'b0)
      board.fail($sformatf("decoder %0d push_ack stayed high after push_req fell", INDEX));
    pushes++;
    pushing = 0;
  endtask

  // release responder
  initial begin
    logic [39:0] base;
    bit in_reset;
    #1;
    forever begin
      wait (rel_req === 1'b1);
      base = rel_base;
      // A request seen while the fabric is in reset may come from the start state, before
      // the reset has acted, so its bundle is not judged.
      in_reset = board.fab_in_reset;
      if (!in_reset)
        board.release_requested(INDEX, base);
      #(pick(release_delay_min, release_delay_max));
      if (rel_req === 1'b1) begin
        if (rel_base !== base && !in_reset && !board.fab_in_reset)
          board.fail($sformatf("decoder %0d rel_base moved from %h to %h before rel_ack", INDEX, base, rel_base));
        board.release_observed(INDEX, base);
        releases++;
        rel_ack = 1;
        wait (rel_req === 1'b0);
        #(pick(release_drop_min, release_drop_max));
        rel_ack = 0;
      end
    end
  end

  // four-phase rules, which a reset may cut
  always @(posedge push_ack)
    if (push_req !== 1'b1 && !fab_quiet)
      board.fail($sformatf("decoder %0d push_ack rose with push_req low", INDEX));

  always @(negedge push_ack)
    if (push_req !== 1'b0 && !fab_quiet)
      board.fail($sformatf("decoder %0d push_ack fell with push_req high", INDEX));

  always @(posedge rel_req)
    if (rel_ack !== 1'b0 && !fab_quiet)
      board.fail($sformatf("decoder %0d rel_req rose with rel_ack high", INDEX));

  always @(negedge rel_req)
    if (rel_ack !== 1'b1 && !fab_quiet)
      board.fail($sformatf("decoder %0d rel_req fell before rel_ack", INDEX));

endmodule
