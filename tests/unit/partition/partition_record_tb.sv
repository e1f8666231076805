// Unit bench of deskew_partition with its records compared to the slices' own slot tables
`timescale 1ns / 1ps

module partition_record_tb;
  import deskew_pkg::*;

  partition_tb bench ();

  // Every record shows its slot exactly as the slot table held it two edges
  // before, erase trigger included. A freed slot keeps its newest flag, so
  // the flag holds from the first allocation after reset. Every allocation
  // leaves its slot writing for at least one edge, which is where we see it.
  for (genvar t = 0; t < 8; t++) begin : g_record_check
    bit [29:0] view[2][4] = '{default: '{default: '0}};
    bit any_allocation = 1'b0;

    function automatic bit [29:0] slot_view(input int s);
      bit all_allocated;
      bit newest;
      bit trigger;
      int newest_slot;
      int length;
      all_allocated = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (bench.dut.g_track[t].u_slice.slot_state[i] == SLOT_FREE) begin
          all_allocated = 1'b0;
        end
      end
      newest_slot = int'(bench.dut.g_track[t].u_slice.newest_slot);
      length = int'(bench.dut.g_track[t].u_slice.slot_length[newest_slot]) + 1;
      newest = newest_slot == s && any_allocation;
      trigger = newest_slot == s && all_allocated && bench.dut.g_track[t].u_slice.slot_state[s] == SLOT_WRITING
                && (int'(bench.dut.g_track[t].u_slice.set_words) >= 3 * length / 8 || length < 8);
      return {bench.dut.g_track[t].u_slice.slot_state[s], bench.dut.g_track[t].u_slice.slot_count[s],
              bench.dut.g_track[t].u_slice.slot_length[s], bench.dut.g_track[t].u_slice.slot_flags[s],
              bench.dut.g_track[t].u_slice.slot_epoch[s], trigger, newest, bench.dut.g_track[t].u_slice.in_sync};
    endfunction

    always @(negedge bench.clk_track) begin
      if (bench.rst_track_n && int'(bench.slot_track) == t) begin
        if ({bench.slot_state, bench.slot_count, bench.slot_length, bench.slot_flags, bench.slot_epoch,
             bench.slot_trigger, bench.slot_newest, bench.slot_sync} !== view[1][bench.slot_index]) begin
          bench.fail($sformatf("record of track %0d slot %0d is %h, the slot was %h", t, bench.slot_index,
                               {bench.slot_state, bench.slot_count, bench.slot_length, bench.slot_flags,
                                bench.slot_epoch, bench.slot_trigger, bench.slot_newest, bench.slot_sync},
                               view[1][bench.slot_index]));
        end
      end
      view[1] = view[0];
      if (!bench.rst_track_n) begin
        any_allocation = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (bench.dut.g_track[t].u_slice.slot_state[s] == SLOT_WRITING) begin
          any_allocation = 1'b1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        view[0][s] = slot_view(s);
      end
    end
  end

endmodule
