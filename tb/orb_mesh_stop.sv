// Mesh stop model: presents the offer queues on the four mesh ports

module orb_mesh_stop
  import orb_bench_pkg::*;
(
  input  logic         clk,

  output logic         mesh_io_valid,
  input  logic [2:0]   mesh_io_ready,
  output logic [127:0] mesh_io_header,
  output logic [511:0] mesh_io_data,
  output logic         mesh_cache_req_valid,
  input  logic         mesh_cache_req_ready,
  output logic [63:0]  mesh_cache_req,
  output logic         mesh_cache_rsp_valid,
  input  logic         mesh_cache_rsp_ready,
  output logic [31:0]  mesh_cache_rsp,
  output logic         mesh_cache_data_valid,
  input  logic         mesh_cache_data_ready,
  output logic [511:0] mesh_cache_data
);

  // The ready seen in the previous cycle decides what is presented now, because
  // ready is a registered output. Inputs change at the falling edge, half a
  // cycle ahead of the sampling edge.
  logic [2:0] io_ready_seen = 3'b000;
  logic [2:0] cache_ready_seen = 3'b000;
  int io_presented = 0;

  initial begin
    mesh_io_valid = 1'b0;
    mesh_io_header = '0;
    mesh_io_data = '0;
    mesh_cache_req_valid = 1'b0;
    mesh_cache_req = '0;
    mesh_cache_rsp_valid = 1'b0;
    mesh_cache_rsp = '0;
    mesh_cache_data_valid = 1'b0;
    mesh_cache_data = '0;
  end

  function automatic bit presenting(int port, bit ready_seen);
    if (mesh_paused[port]) begin
      return 1'b0;
    end
    if (mesh_gap_percent[port] > 0 && random_percent(mesh_gap_percent[port])) begin
      return 1'b0;
    end
    return mesh_eager || ready_seen;
  endfunction

  // All four ports in one process, so that offers made together are presented
  // in the same cycle.
  always @(negedge clk) begin
    int pick;
    int kind;
    logic [2:0] io_ready_now;
    logic [2:0] cache_ready_now;
    logic [127:0] junk;

    // io port
    // Within a class the offers keep their order; a posted write may go ahead of
    // a non-posted request or completion whose ready was low.
    pick = -1;
    kind = 0;
    io_ready_now = mesh_io_ready;
    if (!mesh_paused[IO_PORT] && !(mesh_gap_percent[IO_PORT] > 0 && random_percent(mesh_gap_percent[IO_PORT]))) begin
      for (int i = 0; i < io_offers.size(); i++) begin
        kind = io_class(io_offers[i].header);
        if (mesh_eager || io_ready_seen[kind]) begin
          pick = i;
          break;
        end
      end
    end

    if (io_presented != 0 && (pick < 0 || io_offers[pick].serial != io_presented)) begin
      if (pick < 0) begin
        io_withdrawals++;
      end else begin
        io_replacements++;
      end
    end
    if (pick > 0) begin
      io_passes++;
    end

    if (pick >= 0) begin
      mesh_io_valid <= 1'b1;
      mesh_io_header <= io_offers[pick].header;
      if (io_has_data(io_offers[pick].header)) begin
        mesh_io_data <= io_offers[pick].data;
      end else begin
        mesh_io_data <= random512();
      end
      if (io_ready_now[kind] === 1'b1) begin
        io_offers.delete(pick);
        io_presented = 0;
      end else begin
        io_presented = io_offers[pick].serial;
      end
    end else begin
      mesh_io_valid <= 1'b0;
      mesh_io_header <= random128();
      mesh_io_data <= random512();
      io_presented = 0;
    end
    io_ready_seen <= io_ready_now;

    // Cache ports
    junk = random128();
    cache_ready_now = {mesh_cache_data_ready, mesh_cache_rsp_ready, mesh_cache_req_ready};

    if (request_offers.size() > 0 && presenting(REQUEST_PORT, cache_ready_seen[0])) begin
      mesh_cache_req_valid <= 1'b1;
      mesh_cache_req <= request_offers[0].header[63:0];
      if (cache_ready_now[0] === 1'b1) begin
        void'(request_offers.pop_front());
      end
    end else begin
      mesh_cache_req_valid <= 1'b0;
      mesh_cache_req <= junk[63:0];
    end

    if (response_offers.size() > 0 && presenting(RESPONSE_PORT, cache_ready_seen[1])) begin
      mesh_cache_rsp_valid <= 1'b1;
      mesh_cache_rsp <= response_offers[0].header[31:0];
      if (cache_ready_now[1] === 1'b1) begin
        void'(response_offers.pop_front());
      end
    end else begin
      mesh_cache_rsp_valid <= 1'b0;
      mesh_cache_rsp <= random32();
    end

    if (data_offers.size() > 0 && presenting(DATA_PORT, cache_ready_seen[2])) begin
      mesh_cache_data_valid <= 1'b1;
      mesh_cache_data <= data_offers[0].data;
      if (cache_ready_now[2] === 1'b1) begin
        void'(data_offers.pop_front());
      end
    end else begin
      mesh_cache_data_valid <= 1'b0;
      mesh_cache_data <= random512();
    end

    cache_ready_seen <= cache_ready_now;
  end

endmodule
