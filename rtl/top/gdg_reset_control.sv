// Reset generation for every clock domain of the prototype
//
// Power-on reset comes from the button and PLL A's lock. Register pulses and the USB
// core-reset command are stretched to 64 core cycles by counters that only the
// power-on reset clears, so a core reset can end its own pulse. Each domain's reset
// is asserted at once and released through a synchronizer on that domain's clock.
module gdg_reset_control (
  input  logic       core_clk,
  input  logic       sdram_clk,
  input  logic       usb_clk,
  input  logic       button_n,
  input  logic       pll_core_locked,
  input  logic       pll_sdram_locked,
  input  logic       core_reset_request,
  input  logic [8:0] reset_pulse,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] reset_hold,  // bit 4 is reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       core_rst,
  output logic [1:0] sdram_rst,
  output logic       usb_rst,
  output logic [1:0] port_rst_async,
  output logic [1:0] port_tx_rst_async,
  output logic [1:0] port_rx_rst_async
);

  // power-on reset
  logic button_sync;
  logic por_async;
  logic por;

  gdg_sync2 #(.RESET_VALUE(1'b1)) button_synchronizer (
    .clk(core_clk), .rst(~pll_core_locked), .d(~button_n), .q(button_sync));

  assign por_async = ~pll_core_locked | button_sync;

  gdg_reset_sync por_synchronizer (.clk(core_clk), .async_rst_in(por_async), .rst_out(por));

  // pulse stretchers: core, then RESET_PULSE bits 0 to 8
  logic [9:0] stretch_start;
  logic [9:0] stretch_active;
  logic [9:0] [5:0] stretch_count;

  assign stretch_start = {reset_pulse, core_reset_request};

  always_ff @(posedge core_clk or posedge por) begin
    if (por) begin
      stretch_active <= '0;
      stretch_count  <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (stretch_start[i]) begin
          stretch_active[i] <= 1'b1;
          stretch_count[i]  <= '0;
        end else if (stretch_active[i]) begin
          stretch_count[i] <= stretch_count[i] + 1'b1;
          if (stretch_count[i] == 6'd63) stretch_active[i] <= 1'b0;
        end
      end
    end
  end

  // domain reset sources
  logic core_rst_async;
  logic usb_rst_async;
  logic [1:0] sdram_rst_async;

  assign core_rst_async     = por | stretch_active[0];
  assign sdram_rst_async[0] = por | ~pll_sdram_locked | stretch_active[1] | reset_hold[0];
  assign sdram_rst_async[1] = por | ~pll_sdram_locked | stretch_active[2] | reset_hold[1];
  assign port_rst_async[0]  = por | stretch_active[3] | reset_hold[2];
  assign port_rst_async[1]  = por | stretch_active[4] | reset_hold[3];
  assign usb_rst_async      = por | stretch_active[5];

  // transmit and receive domains of each port alone
  assign port_tx_rst_async[0] = stretch_active[6] | reset_hold[5];
  assign port_rx_rst_async[0] = stretch_active[7] | reset_hold[6];
  assign port_tx_rst_async[1] = stretch_active[8] | reset_hold[7];
  assign port_rx_rst_async[1] = stretch_active[9] | reset_hold[8];

  // per-domain release
  gdg_reset_sync core_synchronizer (.clk(core_clk), .async_rst_in(core_rst_async), .rst_out(core_rst));
  gdg_reset_sync sdram_a_synchronizer (.clk(sdram_clk), .async_rst_in(sdram_rst_async[0]), .rst_out(sdram_rst[0]));
  gdg_reset_sync sdram_b_synchronizer (.clk(sdram_clk), .async_rst_in(sdram_rst_async[1]), .rst_out(sdram_rst[1]));
  gdg_reset_sync usb_synchronizer (.clk(usb_clk), .async_rst_in(usb_rst_async), .rst_out(usb_rst));

endmodule
