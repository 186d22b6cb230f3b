// Cache stand-in for the core testbench

// Takes the cache's module name and ports, so that l2c_core instantiates it
// unchanged. Answers each read from its address alone: an odd address hits with data
// made from the address, an even one misses. Writes, fills and invalidates
// are taken and dropped. It clears for 1,024 cycles after reset and MBIST,
// and runs a short MBIST after the RX side has gone quiet.
module cache_pipeline
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_pin,
  input  logic        rx_empty,
  input  logic [32:0] rx_flit,
  output logic        rx_pop,
  input  logic        rx_quiet,
  output logic        rx_hold,
  output logic [3:0]  held_flits,
  input  logic [5:0]  tx_free,
  output logic        tx_push,
  output logic [32:0] tx_flit,
  input  config_t     cfg,
  output events_t     events,
  output status_t     status,
  output logic        voter_disagree
);

  localparam int CLEAR_CYCLES = 1024;
  localparam int MBIST_CYCLES = 300;

  typedef enum logic [2:0] {CLEAR, RUN, DRAIN, TEST} mode_t;

  mode_t       mode;
  int          timer;
  int          tail;
  logic [23:0] address;
  int          sending;
  logic [32:0] response [3];

  assign rx_hold = (mode == DRAIN) || (mode == TEST);
  assign voter_disagree = 1'b0;
  assign held_flits = '0;
  assign status.clearing = (mode == CLEAR);
  assign status.mbist_busy = (mode == TEST);
  assign status.mbist_fail = '0;
  assign status.pending_count = '0;

  // Pop a flit whenever the response path is free
  assign rx_pop = !rx_empty && sending == 0 && (mode == RUN || mode == DRAIN)
                  && (tail != 0 || !(rx_flit[31:28] == OP_READ) || tx_free >= 6'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= CLEAR;
      timer <= 0;
      tail <= 0;
      sending <= 0;
      tx_push <= 1'b0;
      tx_flit <= '0;
      events <= '0;
      status.mbist_done <= 1'b0;
      address <= '0;
    end else begin
      events <= '0;
      tx_push <= 1'b0;

      // Take flits
      if (rx_pop) begin
        if (tail != 0) begin
          tail <= tail - 1;
        end else begin
          case (rx_flit[31:28])
            OP_READ: begin
              events.read <= 1'b1;
              address = rx_flit[23:0];
              if (address[0]) begin
                events.read_hit <= 1'b1;
                response[0] <= {1'b0, RESP_HIT, 4'h0, address};
                response[1] <= {1'b0, ~{8'h5A, address}};
                response[2] <= {1'b1, 8'hC3, address};
                sending <= 3;
              end else begin
                response[0] <= {1'b1, RESP_MISS_FILL, 2'b00, address[1:0], address};
                sending <= 1;
              end
            end
            OP_WRITE: begin
              events.write <= 1'b1;
              tail <= 3;
            end
            OP_FILL: begin
              events.fill <= 1'b1;
              tail <= 8;
            end
            OP_INVALIDATE: begin
              events.invalidate <= 1'b1;
            end
            default: begin
              events.protocol_error <= 1'b1;
            end
          endcase
        end
      end

      // Push a response's flits in consecutive cycles
      if (sending != 0) begin
        tx_push <= 1'b1;
        tx_flit <= response[0];
        response[0] <= response[1];
        response[1] <= response[2];
        sending <= sending - 1;
      end

      // Clear, run, drain for MBIST, test
      case (mode)
        CLEAR: begin
          timer <= timer + 1;
          if (timer == CLEAR_CYCLES - 1) begin
            mode <= RUN;
            timer <= 0;
          end
        end
        RUN: begin
          if (cfg.mbist_start) begin
            mode <= DRAIN;
          end
        end
        DRAIN: begin
          if (rx_quiet && rx_empty && tail == 0 && sending == 0 && !rx_pop) begin
            mode <= TEST;
            events.mbist_started <= 1'b1;
            status.mbist_done <= 1'b0;
          end
        end
        default: begin
          timer <= timer + 1;
          if (timer == MBIST_CYCLES - 1) begin
            mode <= CLEAR;
            timer <= 0;
            status.mbist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Inputs the stand-in has no use for
  logic unused;
  assign unused = scan_en ^ mbist_pin;

endmodule
