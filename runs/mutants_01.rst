.. ============================================================================
.. mutants_01.rst  First mutant runs and the bench changes that followed
.. ============================================================================

=================================
Runs F2 to F4: mutants and bench
=================================

1 First result
==============

The first mutant run of the slice (F2) caught 25 of 30 mutants over all
modules, one short of the 26 needed. The tool printed these survivors::

    rtl/slice/mip_filter.sv:250: u_mip_filter.idle stuck at 1
    rtl/slice/reciprocal_table.sv:285: the case match for '8'd0 : reciprocal63 = 10'd1012;' stuck at 1
    rtl/slice/index_select.sv:171: rst_n stuck at 1 in 'collect_valid <= 1'b0;'
    rtl/slice/output_queue.sv:104: '!word_full' stuck at 1
    rtl/slice/srgb_decode.sv:45: u_mip_filter.g_decode[2].u_decode.groups[7] stuck at 0
    rtl/slice/output_queue.sv:184: u_output_queue.last_known stuck at 1

2 Diagnosis and bench changes
=============================

Four survivors pointed at stimulus that the bench did not produce. No tile
used the last entry of the solver's reciprocal table, no tile exercised every
sRGB decode entry at a rounding edge of the next level, the egress stall was
too short to fill any output queue (the first slice fills near edge 3,850),
and no core reset discarded queued tiles that were then sent again. The
bench gained a tile that covers all 79 reachable table entries, a tile that
puts every code of every channel on a rounding edge, a stall of 5,800
cycles and a reset that discards and resends whole tiles. Counter reads are
now checked at exactly the edge that the interface datasheet states, and core
resets run at the 3-cycle minimum. The RTL was not changed.

3 Result
========

The figures before and after the bench changes are as follows.

==========  ===========================  ===========================
Level       Before (all, control)        After (all, control)
==========  ===========================  ===========================
Slice       25/30, 19/20 (F2)            28/30, 20/20 (F3, pass)
Top         20/30, 15/20                 21/30, 15/20 (F4, fail)
==========  ===========================  ===========================

The two slice survivors left change no port behaviour in a reading of the
RTL. The ``mip_filter`` idle flag stuck at 1 starts a level's first block up
to three cycles early, when its data is already written, and the lost reset
of ``collect_valid`` is cleared one edge later by a register that is reset,
within the 3-cycle reset minimum.

At the top, seven of the nine survivors change no port in a reading of the
RTL (extra idle SRAM reads, rewrites of equal values, the scan enable held
low in functional mode, a reciprocal entry that no determinant reaches), and
the tool did not attempt its equivalence proof at this size. Two survivors,
a stuck credit of slice 7 and the tag latch of a tile buffer, need a longer
dealing test. The top's miss stands in ``signoff/pending``.
