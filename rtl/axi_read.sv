// AXI read master

module axi_read
  import echizen_pip_pkg::*;
(
  input  logic                         clk_fab,
  input  logic                         fab_rst_n,

  // engine requests
  input  logic [NUM_PLANES-1:0]        burst_req,
  input  logic [NUM_PLANES-1:0][39:0]  burst_addr,
  input  logic [NUM_PLANES-1:0][2:0]   burst_len,
  output logic [NUM_PLANES-1:0]        burst_grant,

  // address channel
  output logic                         m_axi_arvalid,
  input  logic                         m_axi_arready,
  output logic [39:0]                  m_axi_araddr,
  output logic [1:0]                   m_axi_arid,
  output logic [7:0]                   m_axi_arlen,
  output logic [2:0]                   m_axi_arsize,
  output logic [1:0]                   m_axi_arburst,

  // data channel
  input  logic                         m_axi_rvalid,
  output logic                         m_axi_rready,
  input  logic [255:0]                 m_axi_rdata,
  input  logic [1:0]                   m_axi_rid,
  input  logic [1:0]                   m_axi_rresp,
  input  logic                         m_axi_rlast,

  // frame restart
  input  logic                         drop_beats,
  output logic                         owed_zero,

  // fetch FIFO write side
  output logic [NUM_PLANES-1:0]        fifo_wr_en,
  output logic [255:0]                 fifo_wr_data,
  output logic [NUM_PLANES-1:0][7:0]   owed,

  // read errors
  output logic [NUM_PLANES-1:0]        error_beat
);

  logic [1:0] last_grant;
  logic [1:0] next_plane;
  logic       any_request;
  logic       slot_free;
  logic [2:0] granted_len;
  logic [NUM_PLANES-1:0] beat_in;
  logic [NUM_PLANES-1:0] returned_1;
  logic [NUM_PLANES-1:0] returned_2;
  logic [NUM_PLANES-1:0] returned_3;
  logic [NUM_PLANES-1:0][7:0] owed_next;

  // pick the next plane after the last grant
  always_comb begin
    next_plane = 2'd0;
    any_request = 1'b1;
    unique case (last_grant)
      2'd0: begin
        if (burst_req[1]) next_plane = 2'd1;
        else if (burst_req[2]) next_plane = 2'd2;
        else if (burst_req[0]) next_plane = 2'd0;
        else any_request = 1'b0;
      end
      2'd1: begin
        if (burst_req[2]) next_plane = 2'd2;
        else if (burst_req[0]) next_plane = 2'd0;
        else if (burst_req[1]) next_plane = 2'd1;
        else any_request = 1'b0;
      end
      default: begin
        if (burst_req[0]) next_plane = 2'd0;
        else if (burst_req[1]) next_plane = 2'd1;
        else if (burst_req[2]) next_plane = 2'd2;
        else any_request = 1'b0;
      end
    endcase
  end

  // grant when the address register is free or leaving
  assign slot_free = ~m_axi_arvalid | m_axi_arready;

  always_comb begin
    burst_grant = '0;
    if (slot_free && any_request) begin
      burst_grant[next_plane] = 1'b1;
    end
  end

  assign granted_len = burst_len[next_plane];

  // hold the address channel
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      m_axi_arvalid <= 1'b0;
      last_grant <= 2'd2;
    end else if (slot_free) begin
      m_axi_arvalid <= any_request;
      if (any_request) begin
        last_grant <= next_plane;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (slot_free && any_request) begin
      m_axi_araddr <= {burst_addr[next_plane][39:5], 5'd0};
      m_axi_arid <= next_plane;
      m_axi_arlen <= {5'd0, granted_len};
    end
  end

  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // keep rready high once out of reset
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
    end
  end

  // steer each beat to its plane
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      beat_in[p] = m_axi_rvalid && m_axi_rready && (m_axi_rid == 2'(p));
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fifo_wr_en <= '0;
    end else begin
      fifo_wr_en <= beat_in & {NUM_PLANES{~drop_beats}};
    end
  end

  always_ff @(posedge clk_fab) begin
    fifo_wr_data <= m_axi_rdata;
  end

  // Flag each beat that returns SLVERR or DECERR, dropped beats too. RRESP[0] only tells
  // the two errors apart, so it is not read.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      error_beat <= '0;
    end else begin
      error_beat <= beat_in & {NUM_PLANES{m_axi_rresp[1]}};
    end
  end

  // Retire a beat from the owed count two edges after its FIFO write, so that the FIFO's
  // registered free count has already dropped and free plus owed never overstates room.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      returned_1 <= '0;
      returned_2 <= '0;
      returned_3 <= '0;
    end else begin
      returned_1 <= beat_in;
      returned_2 <= returned_1;
      returned_3 <= returned_2;
    end
  end

  // count owed beats per plane
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      owed_next[p] = owed[p] + (burst_grant[p] ? 8'(granted_len) + 8'd1 : 8'd0) - 8'(returned_3[p]);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      owed <= '0;
      owed_zero <= 1'b1;
    end else begin
      owed <= owed_next;
      owed_zero <= (owed_next == '0);
    end
  end

endmodule
