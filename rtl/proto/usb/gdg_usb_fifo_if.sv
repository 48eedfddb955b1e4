// FT232H synchronous FIFO interface, usb_clk side
//
// Bytes from the host are read while RXF# is low and the receive crossing has room,
// bytes to the host are written while TXE# is low. A byte is taken on an edge where
// the strobe we drove and the FT232H's flag were both low, so a flag that rises
// under an active strobe simply leaves the byte in place for the next try. Reading
// has priority, and OE# leads RD# by one cycle to turn the bus around. A reply byte
// that TXE# refuses while the host has bytes waiting is kept and we go back to
// reading, so a host that leaves replies unread never holds back its own commands. The bus
// enable is released in IDLE, one cycle after a write burst ends, and never in the
// cycle that TXE# decides. The pins are
// registered in their I/O cells (gdg_usb_io) from the next-state values below, and the
// flops here are copies of them for our own logic.
module gdg_usb_fifo_if (
  input  logic       clk,
  input  logic       rst,

  // pins through gdg_usb_io: data and RXF# registered there, TXE# as it comes
  input  logic [7:0] usb_data_in,
  input  logic       usb_rxf_n_q,
  input  logic       usb_txe_n,
  output logic [7:0] usb_data_out_next,
  output logic       usb_data_oe_next,
  output logic       usb_rd_n_next,
  output logic       usb_wr_n_next,
  output logic       usb_oe_n_next,

  // host to core bytes
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic [4:0] rx_space,

  // core to host bytes
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  typedef enum logic [1:0] {IDLE, READ_TURN, READ, WRITE} state_t;

  state_t     state;
  state_t     state_next;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_data_oe;
  logic [7:0] usb_data_out;
  logic       rd_n_at_capture;
  logic       txe_n_q;
  logic       byte_taken;
  logic       room;
  logic       byte_kept;
  logic       keep_byte;

  // TXE# for the choice in IDLE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) txe_n_q <= 1'b1;
    else     txe_n_q <= usb_txe_n;
  end

  // Keep four entries spare: the RD# we drive and the flag we sample each lag by a
  // register, so up to three bytes can still arrive after we decide to stop.
  assign room = rx_space > 5'd4;

  // receive capture
  // The input registers hold the bus and RXF# of the last edge, and this copy of RD#
  // its level at that edge, so together they say whether that edge read a byte.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rd_n_at_capture <= 1'b1;
    else     rd_n_at_capture <= usb_rd_n;
  end

  assign rx_valid = ~rd_n_at_capture & ~usb_rxf_n_q;
  assign rx_data  = usb_data_in;

  // transmit acceptance
  assign byte_taken = ~usb_wr_n & ~usb_txe_n;
  assign tx_ready   = state == WRITE && ((usb_wr_n && !byte_kept) || byte_taken);

  // refused byte set aside for reading
  assign keep_byte = state == WRITE && !usb_wr_n && usb_txe_n && !usb_rxf_n_q && room;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             byte_kept <= 1'b0;
    else if (byte_taken) byte_kept <= 1'b0;
    else if (keep_byte)  byte_kept <= 1'b1;
  end

  // next state of the strobes and the bus
  always_comb begin
    state_next        = state;
    usb_rd_n_next     = usb_rd_n;
    usb_oe_n_next     = usb_oe_n;
    usb_wr_n_next     = usb_wr_n;
    usb_data_oe_next  = usb_data_oe;
    usb_data_out_next = usb_data_out;

    case (state)
      IDLE: begin
        // A write burst leaves the bus driven, and IDLE releases it in a cycle of its
        // own, so TXE# never reaches the bus enable (see the USB interface budget).
        if (usb_data_oe) begin
          usb_data_oe_next = 1'b0;
        end else if (!usb_rxf_n_q && room) begin
          state_next    = READ_TURN;
          usb_oe_n_next = 1'b0;
        end else if (!txe_n_q && (tx_valid || byte_kept)) begin
          state_next       = WRITE;
          usb_data_oe_next = 1'b1;
        end
      end

      READ_TURN: begin
        state_next    = READ;
        usb_rd_n_next = 1'b0;
      end

      READ: begin
        if (usb_rxf_n_q || !room) begin
          state_next    = IDLE;
          usb_rd_n_next = 1'b1;
          usb_oe_n_next = 1'b1;
        end
      end

      WRITE: begin
        if (byte_kept && usb_wr_n) begin
          usb_wr_n_next = 1'b0;
        end else if (tx_valid && tx_ready) begin
          usb_data_out_next = tx_data;
          usb_wr_n_next     = 1'b0;
        end else if (byte_taken || usb_wr_n) begin
          usb_wr_n_next = 1'b1;
          if (!usb_rxf_n_q || !tx_valid) begin
            state_next = IDLE;
          end
        end else if (keep_byte) begin
          usb_wr_n_next = 1'b1;
          state_next    = IDLE;
        end
      end

      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      usb_rd_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= 8'h00;
    end else begin
      state        <= state_next;
      usb_rd_n     <= usb_rd_n_next;
      usb_oe_n     <= usb_oe_n_next;
      usb_wr_n     <= usb_wr_n_next;
      usb_data_oe  <= usb_data_oe_next;
      usb_data_out <= usb_data_out_next;
    end
  end

endmodule
