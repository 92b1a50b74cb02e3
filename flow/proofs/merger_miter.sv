// The released merger beside a mutated copy, on the same inputs.
module merger_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            claim_valid,
  input  logic            claim_buffer,
  input  logic [1:0]      claim_lane,
  input  logic            write_valid,
  input  logic            write_buffer,
  input  logic [1:0]      write_lane,
  input  logic [5:0]      write_depth,
  input  logic            write_last,
  input  logic [31:0]     write_data,
  input  logic            out_ready,
  input  logic [1:0][31:0] array_word,       // [buffer], the word at a read address
  input  logic [1:0][31:0] released_other,   // [buffer], any output after no read
  input  logic [1:0][31:0] mutant_other
`ifdef MBIST_PORTS
  ,
  input  logic            test_mode,
  input  logic            bist_enable,
  input  logic            bist_access,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic [1:0]      bist_data_code,
  input  logic [1:0]      bist_mask_code,
  input  logic            bist_compare,
  input  logic [1:0]      bist_expect_code,
  input  logic            bist_clear
`endif
);

  logic [1:0][3:0] released_slot_free, mutant_slot_free;
  logic            released_out_valid, mutant_out_valid;
  logic [31:0]     released_out_data,  mutant_out_data;
  logic            released_out_last,  mutant_out_last;
  logic [1:0]      released_bist_fail, mutant_bist_fail;
  logic            released_empty,     mutant_empty;

  merger u_released (
    .clk, .rst_n, .test_enable,
    .claim_valid, .claim_buffer, .claim_lane,
    .slot_free (released_slot_free),
    .write_valid, .write_buffer, .write_lane, .write_depth, .write_last, .write_data,
    .out_valid (released_out_valid),
    .out_ready,
    .out_data  (released_out_data),
    .out_last  (released_out_last)
`ifdef MBIST_PORTS
    ,
    .test_mode, .bist_enable, .bist_access, .bist_write, .bist_address, .bist_data_code,
    .bist_mask_code, .bist_compare, .bist_expect_code, .bist_clear,
    .bist_fail (released_bist_fail),
    .empty     (released_empty)
`endif
  );

  merger_mutant u_mutant (
    .clk, .rst_n, .test_enable,
    .claim_valid, .claim_buffer, .claim_lane,
    .slot_free (mutant_slot_free),
    .write_valid, .write_buffer, .write_lane, .write_depth, .write_last, .write_data,
    .out_valid (mutant_out_valid),
    .out_ready,
    .out_data  (mutant_out_data),
    .out_last  (mutant_out_last)
`ifdef MBIST_PORTS
    ,
    .test_mode, .bist_enable, .bist_access, .bist_write, .bist_address, .bist_data_code,
    .bist_mask_code, .bist_compare, .bist_expect_code, .bist_clear,
    .bist_fail (mutant_bist_fail),
    .empty     (mutant_empty)
`endif
  );

  logic first;

  initial_step u_initial_step (.first);

  // MACRO PINS
  logic [1:0]       released_read, mutant_read;
  logic [1:0]       released_write, mutant_write;
  logic [1:0][7:0]  released_address, mutant_address;
  logic [1:0][31:0] released_din, mutant_din;
  logic [1:0][31:0] released_mask, mutant_mask;
  logic [1:0]       released_bist, mutant_bist;

`define MACRO_PINS(copy, b) \
  assign copy``_read[b]    = u_``copy.gen_buffer[b].u_sram.u_macro.A_MEN && u_``copy.gen_buffer[b].u_sram.u_macro.A_REN \
                             && !u_``copy.gen_buffer[b].u_sram.u_macro.A_WEN; \
  assign copy``_write[b]   = u_``copy.gen_buffer[b].u_sram.u_macro.A_MEN && u_``copy.gen_buffer[b].u_sram.u_macro.A_WEN; \
  assign copy``_address[b] = u_``copy.gen_buffer[b].u_sram.u_macro.A_ADDR; \
  assign copy``_din[b]     = u_``copy.gen_buffer[b].u_sram.u_macro.A_DIN; \
  assign copy``_mask[b]    = u_``copy.gen_buffer[b].u_sram.u_macro.A_BM; \
  assign copy``_bist[b]    = u_``copy.gen_buffer[b].u_sram.u_macro.A_BIST_EN;

  `MACRO_PINS(released, 0)
  `MACRO_PINS(released, 1)
  `MACRO_PINS(mutant, 0)
  `MACRO_PINS(mutant, 1)

  // MACRO OUTPUTS
  // A read of the released copy returns the array's word. The mutant gets
  // the same word only when it reads the same address of the same buffer at
  // the same edge, and any value otherwise. After a write or no access the
  // output of each copy may be anything, or under KIT_HOLD keeps its word as
  // the kit's model does.
  logic [1:0][31:0] released_idle, mutant_idle;

`ifdef KIT_HOLD
  assign released_idle = {u_released.gen_buffer[1].u_sram.u_macro.word, u_released.gen_buffer[0].u_sram.u_macro.word};
  assign mutant_idle   = {u_mutant.gen_buffer[1].u_sram.u_macro.word, u_mutant.gen_buffer[0].u_sram.u_macro.word};
`else
  assign released_idle = released_other;
  assign mutant_idle   = mutant_other;
`endif

  assign u_released.gen_buffer[0].u_sram.u_macro.next_word = released_read[0] ? array_word[0] : released_idle[0];
  assign u_released.gen_buffer[1].u_sram.u_macro.next_word = released_read[1] ? array_word[1] : released_idle[1];
  assign u_mutant.gen_buffer[0].u_sram.u_macro.next_word =
    mutant_read[0] && released_read[0] && mutant_address[0] == released_address[0] ? array_word[0] :
    mutant_read[0] ? mutant_other[0] : mutant_idle[0];
  assign u_mutant.gen_buffer[1].u_sram.u_macro.next_word =
    mutant_read[1] && released_read[1] && mutant_address[1] == released_address[1] ? array_word[1] :
    mutant_read[1] ? mutant_other[1] : mutant_idle[1];

  // START
  // The proof starts in reset. Registers that no reset sets power up alike
  // in both copies, as the macros' arrays do.
`define SAME(path) (u_released.path == u_mutant.path)

  always_comb
    if (first) begin
      assume (!rst_n);
      assume (`SAME(return1_buffer) && `SAME(return1_last) && `SAME(return2_buffer) && `SAME(return2_last));
      assume (`SAME(fifo_entry));
      assume (`SAME(gen_buffer[0].u_sram.read_data) && `SAME(gen_buffer[1].u_sram.read_data));
      assume (`SAME(u_out_skid.spare_payload) && `SAME(u_out_skid.out_payload));
      assume (`SAME(u_cg_drain.u_cell.state));
      assume (`SAME(u_out_skid.u_cg_spare.u_cell.state) && `SAME(u_out_skid.u_cg_out.u_cell.state));
`ifdef KIT_HOLD
      assume (`SAME(gen_buffer[0].u_sram.u_macro.word) && `SAME(gen_buffer[1].u_sram.u_macro.word));
`endif
    end

  for (genvar b = 0; b < 2; b++) begin : gen_start_buffer
    for (genvar i = 0; i < 4; i++) begin : gen_start_lane
      always_comb
        if (first)
          assume (`SAME(gen_slot_buffer[b].gen_slot_lane[i].u_cg_count.u_cell.state));
    end
  end

`ifdef MBIST_PORTS
  for (genvar b = 0; b < 2; b++) begin : gen_start_compare
    always_comb
      if (first)
        assume (`SAME(gen_buffer[b].u_sram.u_cg_compare.u_cell.state) && `SAME(gen_buffer[b].u_sram.expect_first)
                && `SAME(gen_buffer[b].u_sram.expect_second));
  end
`endif

  for (genvar e = 0; e < 4; e++) begin : gen_start_entry
    always_comb
      if (first)
        assume (`SAME(gen_fifo[e].u_cg_entry.u_cell.state));
  end

  // FUNCTIONAL MODE
  // test_enable is the top's scan_en, which is 1 only while a chain shifts.
`ifdef FUNCTIONAL_MODE
  always_comb
    assume (!test_enable);
`endif

  // MEMORY TEST IDLE
  // The proof covers line traffic, so the BIST port stays off. test_mode is
  // 1 only in the scan modes.
`ifdef MBIST_PORTS
  always_comb
    assume (!test_mode && !bist_enable && !bist_access);
`endif

  // PORTS
  always_comb begin
    assert (released_slot_free == mutant_slot_free);
    assert (released_out_valid == mutant_out_valid);
    assert (released_out_data == mutant_out_data);
    assert (released_out_last == mutant_out_last);
  end

`ifdef MBIST_PORTS
  always_comb begin
    assert (released_bist_fail == mutant_bist_fail);
    assert (released_empty == mutant_empty);
  end
`endif

  // LEMMAS
  // Only the macros' outputs and the wrapper registers behind them may part,
  // and only where no read of theirs is on its way to the FIFO. Asserting
  // the rest equal lets the model checker close the induction sooner. They
  // are checked, not assumed, so they cannot make the proof pass.
`ifdef LEMMAS
  always_comb begin
    assert (`SAME(slot_used) && `SAME(slot_done) && `SAME(slot_count));
    assert (`SAME(drain_buffer) && `SAME(drain_lane) && `SAME(drain_depth));
    assert (`SAME(return1_valid) && `SAME(return1_buffer) && `SAME(return1_last));
    assert (`SAME(return2_valid) && `SAME(return2_buffer) && `SAME(return2_last));
    assert (`SAME(fifo_write) && `SAME(fifo_read) && `SAME(fifo_count) && `SAME(fifo_entry));
    assert (`SAME(u_out_skid.out_valid) && `SAME(u_out_skid.spare_valid) && `SAME(u_out_skid.in_ready));
    assert (`SAME(u_out_skid.spare_flags) && `SAME(u_out_skid.spare_payload));
    assert (`SAME(u_out_skid.out_flags) && `SAME(u_out_skid.out_payload));
    assert (`SAME(u_cg_drain.u_cell.state));
    assert (`SAME(u_out_skid.u_cg_spare.u_cell.state) && `SAME(u_out_skid.u_cg_out.u_cell.state));
  end

  for (genvar b = 0; b < 2; b++) begin : gen_lemma_buffer
    always_comb begin
      if (u_released.return1_valid && u_released.return1_buffer == 1'(b))
        assert (`SAME(gen_buffer[b].u_sram.u_macro.word));
      if (u_released.return2_valid && u_released.return2_buffer == 1'(b))
        assert (`SAME(gen_buffer[b].u_sram.read_data));
    end
    for (genvar i = 0; i < 4; i++) begin : gen_lemma_lane
      always_comb
        assert (`SAME(gen_slot_buffer[b].gen_slot_lane[i].u_cg_count.u_cell.state));
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_lemma_entry
    always_comb
      assert (`SAME(gen_fifo[e].u_cg_entry.u_cell.state));
  end
`endif

  // MACRO WRITES
  // Both copies must write the same words, or their arrays would part.
  for (genvar b = 0; b < 2; b++) begin : gen_write_check
    always_comb begin
      assert (!released_bist[b] && !mutant_bist[b]);
      assert (released_write[b] == mutant_write[b]);
      if (released_write[b])
        assert (released_address[b] == mutant_address[b] && released_din[b] == mutant_din[b]
                && released_mask[b] == mutant_mask[b]);
    end
  end

endmodule
