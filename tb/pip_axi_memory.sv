// AXI4 read memory for the bench

module pip_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import pip_model_pkg::*;
  import pip_bench_pkg::*;

  typedef struct {
    int plane;
    logic [255:0] data;
    longint ready_cycle;
    bit last;
    bit held;
  } beat_t;

  // settings the tests change
  int arready_percent = 100;
  int rvalid_percent = 100;
  int latency_min = 8;
  int latency_max = 24;
  int first_id = -1;
  bit loose_response = 0;
  realtime stall_until = 0;

  // error responses
  int error_period [3] = '{0, 0, 0};
  bit all_errors = 0;
  bit error_next = 0;
  int responses_sent [3] = '{0, 0, 0};
  int errors_sent = 0;

  // Held beats wait in the queue. A placed beat leaves at a chosen clk edge, counted from an anchor time that the
  // bench sets, or at the next edge when send_held is set.
  bit hold_all = 0;
  int hold_plane = -1;
  logic [39:0] hold_address;
  bit placing = 0;
  int place_edge = 0;
  realtime anchor = -1.0;
  int edges_after_anchor = 0;
  bit send_held = 0;
  bit placed_in_flight = 0;
  realtime placed_at = -1.0;
  realtime first_after_reset = -1.0;
  bit first_after_reset_error = 0;

  // An error beat offered at the first edge of rst_n low waits for the second, at which the block's synchronized
  // reset asserts while rready is still high.
  bit reset_edge_error = 0;
  bit reset_edge_offered = 0;
  int reset_edge_plane = -1;
  realtime reset_edge_accepted = -1.0;

  beat_t beats [$];
  longint cycle = 0;
  int cycles_in_reset = 0;
  int cycles_out_of_reset = 0;
  int bursts_accepted = 0;
  int beats_returned = 0;
  bit held_valid = 0;
  logic [39:0] held_address;
  logic [1:0] held_id;
  logic [7:0] held_length;

  scoreboard board;

  initial begin
    board = get_board();
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic logic [255:0] beat_data(int id, logic [39:0] address);
    buffer_t buffer;
    int offset;
    if (!board.find_buffer(address, buffer))
      return {8{32'hdead_beef}};
    offset = int'(address - buffer.base);
    return plane_beat(buffer.plane, buffer.base, buffer.generation, offset / buffer.stride,
                      (offset % buffer.stride) / 32);
  endfunction

  function automatic bit stalled();
    return $realtime < stall_until;
  endfunction

  // address channel
  task automatic take_request();
    beat_t beat;
    longint ready;
    int plane;
    if (araddr[4:0] != 0)
      board.fail($sformatf("ARADDR %h is not a multiple of 32", araddr));
    if (arlen > 7)
      board.fail($sformatf("ARLEN %0d is above 7", arlen));
    if (arsize != 3'd5)
      board.fail($sformatf("ARSIZE %0d is not 5", arsize));
    if (arburst != 2'd1)
      board.fail($sformatf("ARBURST %0d is not INCR", arburst));
    if (int'(araddr[7:0]) + 32 * (int'(arlen) + 1) > 256)
      board.fail($sformatf("burst at %h of %0d beats crosses 256 bytes", araddr, arlen + 1));
    if (arid > 2) begin
      board.fail($sformatf("ARID %0d names no plane", arid));
      return;
    end
    plane = int'(arid);
    board.axi_request(plane, araddr, int'(arlen));
    ready = cycle + longint'($urandom_range(latency_max, latency_min));
    for (int b = 0; b <= int'(arlen); b++) begin
      beat.data = beat_data(plane, araddr + 40'(32 * b));
      beat.plane = plane;
      beat.ready_cycle = ready;
      beat.last = b == int'(arlen);
      beat.held = plane == hold_plane && araddr + 40'(32 * b) == hold_address;
      beats.push_back(beat);
    end
    bursts_accepted++;
  endtask

  // Choose the next beat, the first plane's oldest if it is due, else the oldest of a random plane.
  function automatic int next_beat();
    int head [3];
    int ready [$];
    head = '{-1, -1, -1};
    foreach (beats[i])
      if (head[beats[i].plane] < 0)
        head[beats[i].plane] = i;
    if (hold_all)
      return -1;
    for (int p = 0; p < 3; p++)
      if (head[p] >= 0 && beats[head[p]].ready_cycle <= cycle && !beats[head[p]].held)
        ready.push_back(p);
    if (ready.size() == 0)
      return -1;
    foreach (ready[i])
      if (ready[i] == first_id)
        return head[first_id];
    return head[ready[$urandom_range(ready.size() - 1)]];
  endfunction

  function automatic int first_held();
    foreach (beats[i])
      if (beats[i].held)
        return i;
    return -1;
  endfunction

  // SLVERR and DECERR take turns, and EXOKAY, which is no error, comes between them.
  function automatic logic [1:0] error_response();
    errors_sent++;
    return (errors_sent % 2 == 0) ? 2'b10 : 2'b11;
  endfunction

  function automatic logic [1:0] response(int plane);
    responses_sent[plane]++;
    if (error_next) begin
      error_next = 0;
      return error_response();
    end
    if (all_errors)
      return error_response();
    if (loose_response)
      return 2'($urandom);
    if (error_period[plane] > 0)
      return (responses_sent[plane] % error_period[plane] == 0) ? error_response() : 2'(responses_sent[plane] % 2);
    return 2'b00;
  endfunction

  always @(posedge clk) begin
    int index;
    bit placed;
    beat_t beat;
    cycle++;
    if (!rst_n) begin
      cycles_in_reset++;
      cycles_out_of_reset = 0;
      first_after_reset = -1.0;
      placed_in_flight = 0;
      held_valid = 0;
      if (cycles_in_reset > 3 && (arvalid || rready))
        board.fail($sformatf("AXI port not quiet in reset (ARVALID %0d RREADY %0d)", arvalid, rready));
      arready <= 0;
      rvalid <= 0;

      // take the offered error beat at the second edge
      if (reset_edge_offered && cycles_in_reset == 2) begin
        reset_edge_offered = 0;
        if (rvalid && rready)
          reset_edge_accepted = $realtime;
      end

      // offer an owed beat, else a main one, as an error at the first edge
      if (reset_edge_error && cycles_in_reset == 1) begin
        reset_edge_error = 0;
        reset_edge_offered = 1;
        reset_edge_accepted = -1.0;
        reset_edge_plane = (beats.size() > 0) ? beats[0].plane : 0;
        rvalid <= 1;
        rid <= 2'(reset_edge_plane);
        rdata <= (beats.size() > 0) ? beats[0].data : {8{$urandom}};
        rlast <= 1;
        rresp <= error_response();
      end
      beats.delete();
    end else begin
      cycles_in_reset = 0;
      cycles_out_of_reset++;

      // rready must stay high outside reset
      if (cycles_out_of_reset > 4)
        assert (rready === 1'b1)
        else board.fail("RREADY low outside reset");

      // address channel
      if (held_valid && (!arvalid || araddr != held_address || arid != held_id || arlen != held_length))
        board.fail("AR request changed before it was accepted");
      if (arvalid)
        board.axi_offer(int'(arid), araddr);
      if (arvalid && arready)
        take_request();
      held_valid = arvalid && !arready;
      held_address = araddr;
      held_id = arid;
      held_length = arlen;
      arready <= !stalled() && ($urandom_range(99) < arready_percent);

      // read data channel
      if (rvalid && rready) begin
        beats_returned++;
        if (rresp[1])
          board.error_beat(int'(rid), $realtime);
        if (first_after_reset < 0.0) begin
          first_after_reset = $realtime;
          first_after_reset_error = rresp[1];
        end
        if (placed_in_flight)
          placed_at = $realtime;
        placed_in_flight = 0;
      end

      // count edges from the anchor
      if (placing && anchor >= 0.0 && $realtime > anchor)
        edges_after_anchor++;

      if (!(rvalid && !rready)) begin
        placed = send_held || (placing && anchor >= 0.0 && edges_after_anchor == place_edge - 1);
        if (placed) begin
          index = send_held ? ((beats.size() > 0) ? 0 : -1) : first_held();
          if (index < 0)
            board.fail("no held beat to place");
          send_held = 0;
          placing = 0;
          anchor = -1.0;
        end else begin
          index = stalled() || ($urandom_range(99) >= rvalid_percent) ? -1 : next_beat();
        end
        if (index < 0) begin
          rvalid <= 0;
          rdata <= {8{$urandom}};
        end else begin
          beat = beats[index];
          beats.delete(index);
          rvalid <= 1;
          rid <= 2'(beat.plane);
          rdata <= beat.data;
          rlast <= loose_response ? 1'($urandom) : beat.last;
          if (placed) begin
            rresp <= error_response();
            placed_in_flight = 1;
          end else begin
            rresp <= response(beat.plane);
          end
        end
      end
    end
  end

endmodule
