// Flush handshake of one side of the output FIFO. The side raises its own
// request out of reset and holds it until the peer acknowledges, then waits
// for the acknowledge to fall. It answers the peer's request by emptying its
// pointer once its port is idle, and holds the acknowledge until the request
// falls. The peer's signals arrive through synchronizers.
module rxd_fifo_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic idle,
  output logic request,
  output logic acknowledge,
  output logic flush,
  output logic open
);

  logic request_q;
  logic release_q;
  logic acknowledge_q;

  // own request, raised by reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      release_q <= 1'b0;
    end else if (request_q && peer_acknowledge) begin
      request_q <= 1'b0;
      release_q <= 1'b1;
    end else if (release_q && !peer_acknowledge) begin
      release_q <= 1'b0;
    end
  end

  // answer to the peer's request
  assign flush = peer_request && !acknowledge_q && idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (flush) begin
      acknowledge_q <= 1'b1;
    end else if (!peer_request) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign request = request_q;
  assign acknowledge = acknowledge_q;

  // The peer's request is taken straight from its synchronizer, because the
  // peer's pointer may jump in the same cycle in which the request is seen.
  assign open = request_q || release_q || acknowledge_q || peer_request;

endmodule
