`timescale 1ns/1ps

module pattern_driver (
  output logic       sample_clk,
  output logic [9:0] sample_data
);

  import soqpsk_pkg::*;

  localparam real VALID_NS = 4.0;

  // kinds of input
  localparam int ZERO = 0;
  localparam int ALTERNATE = 1;
  localparam int NOISE = 2;
  localparam int LINK = 3;

  int kind;
  real period_ns;
  real sigma;
  logic [9:0] first_i;
  logic [9:0] first_q;
  logic [9:0] second_i;
  logic [9:0] second_q;
  longint edges;

  logic [9:0] in_phase;
  logic [9:0] quadrature;
  real rise_ns;

  initial begin
    sample_clk = 1'b0;
    sample_data = '0;
    kind = ZERO;
    period_ns = 25.0;
    sigma = 0.0;
    first_i = '0;
    first_q = '0;
    second_i = '0;
    second_q = '0;
    edges = 0;
  end

  task automatic wait_until(real when_ns);
    if (when_ns > $realtime)
      #(when_ns - $realtime);
  endtask

  // the word pair of the next rising edge
  task automatic next_pair();
    real noise_i;
    real noise_q;
    case (kind)
      ALTERNATE: begin
        in_phase = edges[0] ? second_i : first_i;
        quadrature = edges[0] ? second_q : first_q;
      end
      NOISE: begin
        gaussian_pair(noise_i, noise_q);
        in_phase = quantize(sigma * noise_i);
        quadrature = quantize(sigma * noise_q);
      end
      // the link of LHCP, so that two drivers on one clock give the same words
      LINK:
        sample_at(0, rise_ns, in_phase, quadrature);
      default: begin
        in_phase = '0;
        quadrature = '0;
      end
    endcase
  endtask

  // same board timing as the link's driver: each word is valid 4 ns either side of its edge
  task automatic run();
    rise_ns = $realtime + 10.0;
    forever begin
      next_pair();
      wait_until(rise_ns - VALID_NS);
      sample_data = in_phase;
      wait_until(rise_ns);
      sample_clk = 1'b1;
      wait_until(rise_ns + VALID_NS);
      sample_data = 10'($urandom);
      wait_until(rise_ns + period_ns / 2.0 - VALID_NS);
      sample_data = quadrature;
      wait_until(rise_ns + period_ns / 2.0);
      sample_clk = 1'b0;
      wait_until(rise_ns + period_ns / 2.0 + VALID_NS);
      sample_data = 10'($urandom);
      edges++;
      rise_ns += period_ns;
    end
  endtask

endmodule
