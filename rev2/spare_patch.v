// revision 2 as a change to revision 1's gates: each changed register's new next state from its old one
module spare_patch (
  input  logic read_word_3,
  input  logic address_high_zero,
  input  logic address_bit_3_n,
  input  logic address_bit_2_n,
  input  logic address_bit_1_n,
  input  logic address_bit_0_n,
  input  logic taken_or_reset,
  input  logic parser_running,
  input  logic bist_seen_n,
  input  logic dr_shift_28,
  input  logic dr_shift_29,
  input  logic capture_dr,
  input  logic idcode_selected,
  output logic read_word_3_next,
  output logic dr_shift_28_next,
  output logic dr_shift_29_next
);

  // STATUS bit 3 reads the ring node's copy of the memory test's active signal, taken with the
  // address byte of a packet as the other bits are
  assign read_word_3_next = read_word_3 | (address_high_zero & address_bit_3_n & address_bit_2_n & !address_bit_1_n
                                           & address_bit_0_n & taken_or_reset & parser_running & !bist_seen_n);

  // IDCODE version field from 1 to 2
  assign dr_shift_28_next = dr_shift_28 & !(capture_dr & idcode_selected);
  assign dr_shift_29_next = dr_shift_29 | (capture_dr & idcode_selected);

endmodule
