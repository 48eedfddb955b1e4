// Completion queue: sixteen 36-word records in SRAM, read at the head and removed by sequence number.
// A record is written one word per cycle from the cycle after its accept, with one
// idle cycle after word 1. For every record that ran we read the engine's saved
// checksums out through an index register and a data register at the engine, so
// checksum i arrives three cycles after we send index i and is written as word
// 2 + i. The words are kept only if the registered header says SUCCESS and i < k,
// and are written 0 otherwise, as are all words of a record that did not run.
module gdg_completion_queue
  import gdg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [7:0]   record_tag,
  input  logic [7:0]   record_status,
  input  logic [1:0]   record_engine,
  input  logic         record_ran,
  input  logic [5:0]   record_k,

  output logic [3:0]   readout_valid,
  output logic [4:0]   readout_index,
  input  logic [127:0] readout_data,

  output logic [4:0]   cpl_count,
  input  logic [5:0]   cpl_word_index,
  output logic [31:0]  cpl_word,
  input  logic         cpl_ack_valid,
  output logic         cpl_ack_ready,
  input  logic [15:0]  cpl_ack_sequence
);

  localparam logic [5:0] LAST_WORD = 6'(CPL_WORDS - 1);

  logic [3:0]  head_slot;
  logic [3:0]  tail_slot;
  logic [4:0]  stored;
  logic [15:0] next_sequence;
  logic [15:0] head_sequence;
  logic        write_pause;
  logic [31:0] header_word;
  logic [15:0] record_sequence;
  logic        accept;

  // The netlist testbench finds these by name, and abc9 drops the name of a flop
  // output that feeds only LUTs, so they are kept.
  (* keep *) logic       writing;
  (* keep *) logic [5:0] write_word;
  (* keep *) logic       remove;

  // a record being written holds its slot already
  assign record_ready = !writing && stored != 5'(CPL_RECORDS) && cpl_ack_ready;
  assign accept       = record_valid && record_ready;
  assign remove       = cpl_ack_valid && cpl_ack_ready && stored != '0
                        && cpl_ack_sequence == head_sequence;
  assign cpl_count    = stored;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cpl_ack_ready <= 1'b0;
      head_slot     <= '0;
      tail_slot     <= '0;
      stored        <= '0;
      next_sequence <= '0;
      head_sequence <= '0;
      writing       <= 1'b0;
      write_word    <= '0;
      write_pause   <= 1'b0;
    end else begin
      cpl_ack_ready <= 1'b1;

      // word 1 is held for a second cycle, so word 2 meets the first checksum
      if (accept) begin
        writing       <= 1'b1;
        write_word    <= '0;
        write_pause   <= 1'b0;
        next_sequence <= next_sequence + 1'b1;
      end else if (writing) begin
        if (write_word == 6'd1 && !write_pause) begin
          write_pause <= 1'b1;
        end else begin
          write_pause <= 1'b0;
          write_word  <= write_word + 1'b1;
          if (write_word == LAST_WORD) begin
            writing   <= 1'b0;
            tail_slot <= tail_slot + 1'b1;
          end
        end
      end

      if (remove) begin
        head_slot     <= head_slot + 1'b1;
        head_sequence <= head_sequence + 1'b1;
      end

      stored <= stored + 5'(writing && write_word == LAST_WORD) - 5'(remove);
    end
  end

  // checksum readout
  logic       readout_start;
  logic [1:0] readout_engine;
  logic [5:0] checksum_end;

  // The status is left out of the start because it arrives late, through the
  // completion unit's record select behind a port's link_up. A failed record reads
  // its engine's rows like a successful one and zeroes them below.
  assign readout_start = accept && record_ran;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      readout_valid <= '0;
      readout_index <= '0;
    end else if (readout_start) begin
      readout_valid <= 4'b0001 << record_engine;
      readout_index <= '0;
    end else if (readout_valid != '0) begin
      readout_index <= readout_index + 1'b1;
      if (readout_index == 5'd31) readout_valid <= '0;
    end
  end

  // k is taken into its own register in every cycle, without the accept as an
  // enable, and the end of the kept words is computed from that register in the
  // first write cycle (word 0, A + 1). So no adder and no enable of the accept cycle
  // stand behind the record select, which reaches accepted_k's data and reset pins
  // alone. The first kept word is word 2, written in A + 4.
  logic [5:0] accepted_k;

  always_ff @(posedge clk) begin
    accepted_k <= record_k;
    if (accept) begin
      header_word     <= {13'd0, record_ran, record_engine, record_status, record_tag};
      record_sequence <= next_sequence;
    end
    if (writing && write_word == 6'd0) checksum_end <= accepted_k + 6'd2;
  end

  // the engine of the record being written, from its registered header
  assign readout_engine = header_word[17:16];

  // record words
  logic [31:0] checksum_word;
  logic        record_succeeded;
  logic        checksum_kept;
  logic [31:0] write_data;

  assign checksum_word    = readout_data[32 * readout_engine +: 32];
  assign record_succeeded = header_word[18] && header_word[15:8] == ST_SUCCESS;
  assign checksum_kept    = record_succeeded && write_word >= 6'd2 && write_word < checksum_end;

  always_comb begin
    case (write_word)
      6'd0:    write_data = header_word;
      6'd1:    write_data = {16'd0, record_sequence};
      default: write_data = checksum_kept ? checksum_word : '0;
    endcase
  end

  logic [31:0] ram_word;
  logic        word_shown;

  gdg_sram_1r1w #(.WIDTH(32), .DEPTH(CPL_RECORDS * 64)) records (
    .clk     (clk),
    .clk_en  (1'b1),
    .wr_en   (writing && !write_pause),
    .wr_addr ({tail_slot, write_word}),
    .wr_data (write_data),
    .rd_en   (1'b1),
    .rd_addr ({head_slot, cpl_word_index}),
    .rd_data (ram_word)
  );

  // words past the record and an empty queue read as zero
  always_ff @(posedge clk or posedge rst) begin
    if (rst) word_shown <= 1'b0;
    else     word_shown <= stored != '0 && cpl_word_index <= LAST_WORD;
  end

  assign cpl_word = word_shown ? ram_word : '0;

`ifdef GDG_ASSERT
  // A readout starts exactly in the cycle after the accept of a record that ran,
  // whatever its status, for that record's engine alone, and never with k outside
  // 1 to 32.
  int         assertion_failures;
  logic       ran_accept;
  logic [1:0] ran_engine;
  logic [5:0] ran_k;
  logic [5:0] accepted_record_k;

  initial assertion_failures = 0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      ran_accept <= 1'b0;
    end else begin
      if ((readout_valid != '0 && readout_index == 5'd0) != ran_accept
          || (ran_accept && readout_valid != 4'b0001 << ran_engine)) begin
        $error("readout %b of index %0d after an accept %s", readout_valid, readout_index,
               ran_accept ? "of a record that ran" : "of no record that ran");
        assertion_failures <= assertion_failures + 1;
      end
      if (ran_accept && (ran_k == 6'd0 || ran_k > 6'(MAX_SOURCES))) begin
        $error("readout started with record_k %0d", ran_k);
        assertion_failures <= assertion_failures + 1;
      end
      // the end of the kept words, in every cycle that can keep one (words 2 to 35),
      // is the k of the record accepted last, plus 2
      if (writing && write_word >= 6'd2 && checksum_end !== accepted_record_k + 6'd2) begin
        $error("checksum end %0d at word %0d of a record accepted with k %0d", checksum_end,
               write_word, accepted_record_k);
        assertion_failures <= assertion_failures + 1;
      end
      ran_accept <= accept && record_ran;
      ran_engine <= record_engine;
      ran_k      <= record_k;
      if (accept) accepted_record_k <= record_k;
    end
  end

`endif

endmodule
