// Decoder port

module dec_port (
  input  logic        clk_fab,
  input  logic        fab_rst_n,

  // decoder pins
  input  logic        dec_push_req,
  output logic        dec_push_ack,
  input  logic [39:0] dec_push_base,
  input  logic [63:0] dec_push_ts,
  output logic        dec_rel_req,
  input  logic        dec_rel_ack,
  output logic [39:0] dec_rel_base,

  // push toward the frame table
  output logic        push_valid,
  output logic [39:0] push_base,
  output logic [63:0] push_ts,
  input  logic        push_taken,

  // release from the frame table
  input  logic        rel_valid,
  input  logic [39:0] rel_base,
  output logic        rel_done
);

  logic push_req_sync;
  logic rel_ack_sync;
  logic push_armed;
  logic push_capture;
  logic rel_ready;
  logic rel_load;

  // Synchronize the decoder's handshake inputs
  sync_2ff u_push_req_sync (
    .clk     (clk_fab),
    .async_in(dec_push_req),
    .sync_out(push_req_sync)
  );

  sync_2ff u_rel_ack_sync (
    .clk     (clk_fab),
    .async_in(dec_rel_ack),
    .sync_out(rel_ack_sync)
  );

  // Push handshake
  // A request that is already high in the first cycle after reset belongs to a push cut by the
  // reset, so it is acknowledged without offering the entry to the table.
  assign push_capture = push_armed & ~dec_push_ack & ~push_valid & push_req_sync;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      push_armed <= 1'b0;
      dec_push_ack <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      push_armed <= 1'b1;
      if (dec_push_ack) begin
        if (!push_req_sync) begin
          dec_push_ack <= 1'b0;
        end
      end else if (push_valid) begin
        if (push_taken) begin
          push_valid <= 1'b0;
          dec_push_ack <= 1'b1;
        end
      end else if (push_req_sync) begin
        if (push_armed) begin
          push_valid <= 1'b1;
        end else begin
          dec_push_ack <= 1'b1;
        end
      end
    end
  end

  // Sample the push bundle
  // The decoder holds it from request to acknowledge, so it is stable once the request is seen.
  always_ff @(posedge clk_fab) begin
    if (push_capture) begin
      push_base <= dec_push_base;
      push_ts <= dec_push_ts;
    end
  end

  // Release handshake
  // The base is loaded one cycle ahead of the request so that it settles at the pins first.
  assign rel_done = rel_ready & rel_valid;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      rel_ready <= 1'b0;
      rel_load <= 1'b0;
      dec_rel_req <= 1'b0;
    end else begin
      rel_load <= rel_done;
      if (rel_done) begin
        rel_ready <= 1'b0;
      end else if (!rel_ready && !rel_load && !dec_rel_req && !rel_ack_sync) begin
        rel_ready <= 1'b1;
      end
      if (rel_load) begin
        dec_rel_req <= 1'b1;
      end else if (rel_ack_sync) begin
        dec_rel_req <= 1'b0;
      end
    end
  end

  // Hold the released base
  always_ff @(posedge clk_fab) begin
    if (rel_done) begin
      dec_rel_base <= rel_base;
    end
  end

endmodule
