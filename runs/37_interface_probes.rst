.. ============================================================================
.. 37_interface_probes.rst    Port probes behind the 2.2 documents
.. ============================================================================

Run 37: port probes of release 2.2
==================================

Several statements of the interface, the specification and the integration
notes did not match release 2.2 at its ports: the coupling of ``rec_`` and
``lvl_``, the edge at which a ring request takes effect behind a held frame,
the read delay of a column reset, the range bound of horizontal e0 and e2,
the commit crossing figure, and the latency at fewer than four lanes. The
design was left as it is, and the documents were corrected from the probes
below. Every probe ran on the 2.0 RTL with eco/rtl.patch (main at 5e8a2f6).

Back-pressure and latency
-------------------------

A scratch testbench, not committed, drove the ports as a legal source and
sink at LANES = 4, 3 and 2 (625 ps ``clk``, 10 ns ``ring_clk``, QP 30,
random pixels and contexts, flat list, R = 0). It compared every ``rec_``
and ``lvl_`` row with the reference package of the testbench, and a copy
with one expected bit flipped in each output failed with 2 errors. It ran
in the simulator and, for a subset, in Verilator, with equal counts. Blocks
were offered at one row per cycle with every ready high for 1,000 cycles
after ``in_ready`` rose, and then one ready was held low for 3,000 cycles.
The counts at the end of the low period are given in the following table,
in blocks delivered whole, with the rows of a partly delivered block after
a plus sign.

=======  =========  =========  =========  =========
LANES    Low        ``in_``    ``rec_``   ``lvl_``
=======  =========  =========  =========  =========
4        rec_ready  130        112+3      117
3        rec_ready  98         84+5       88
2        rec_ready  66         56+5       59
4        lvl_ready  139        122        113+2
3        lvl_ready  105        92         85+2
2        lvl_ready  71         62         57+2
=======  =========  =========  =========  =========

Over 32 phases of the start of the low period at each LANES, the blocks
accepted beyond the last one delivered at the other output were 3 x LANES
+ 1 with ``rec_ready`` low and 4 x LANES + 1 with ``lvl_ready`` low in
every phase. Once the ready rose, every accepted block left both outputs
once and in order. With ``rec_ready`` low, each lane holds the block in
reconstruction, stopped at row 7 for want of a reconstructed-row entry, two
blocks in the inverse-transpose slots without a range verdict, and one in
the forward transpose, and one more block sits in the input slices and the
dispatcher. With ``lvl_ready`` low, each lane holds one block stopped
between column pairs and three in the forward transpose, and again one
block sits in the input path.

Latency at LANES = 2 and 3 exceeds the 120 cycles of specification 3.6
when the source outruns the lanes, with ``in_ready`` still high, as given
in the following table (worst block, cycles).

=======  =========  =========  ==========  ===================
LANES    5 blocks   7 blocks   continuous  row 0 spaced 32 apart
=======  =========  =========  ==========  ===================
4        102        102        102         102
3        110        118        136         102
2        134        150        166         102
=======  =========  =========  ==========  ===================

The spaced column has each block's row 0 accepted at least 32 cycles after
that of the block LANES before it. ``in_ready`` fell only with the
continuous source at LANES = 3 and 2.

With ``nbr_rsp_ready`` high, no block and a read offered in every cycle,
201 reads were accepted in 300 cycles, four in every six, and each was
taken at t + 6. With 40 blocks of first 1 and lower 0 at full rate, 82 of
283 reads were taken at t + 7. Every one of them was accepted at the edge
at which such a block's row 7 entered the backward slice of ``rec_`` or at
the edge after, because the column reset is queued like a write
(``tq_line_store``, write enable on first or lower).

Ring and commit
---------------

The ring stage takes a frame's last byte from its input slices only when
its transmit buffer can take the whole frame, and the register access is
made at that take (``tq_ring_stage``, ``rx_ready``). The answer of a write
carries the request's byte 4 as received. The interface now gives the edge
of the take, and 7.3 and section 9 follow it.

The reset runs of the 2.2 testbench (``reset_clk``, ``reset_ring`` and
``reset_both``, with their plusargs and the 625 ps period, built in
Verilator) each printed the following lines and passed.

.. code-block:: text

    FIGURE commit_crossing_ns 1510
    commit crossing of 153 ring cycles swept at 77 reset starts
    BENCH PASS

Range bound
-----------

The model (model/tq_model.py, ``process_block``) was run on the block of
specification 2.9 with every list register 255 and QP 57. At R = 0 every
level is 0. At R = 31 the levels at (2, 0) and (2, 4) are 1 and at (6, 0)
and (6, 4) are -1, each dequantized to 71,400 in magnitude, and horizontal
e0 and vertical e4 leave the range, so the block is sent as its DC level.
The unit test of the 117,943 bound assumes the standard offset of a third
of a step, and no search for blocks at other R was run.

Not checked
-----------

The waiting counts at LANES = 3 and 2 are measured, not derived from the
RTL as the LANES = 4 placement above was. The ring cases were read from
the RTL and not simulated. Whether the testbench's blocks at R = 31 reach
the range checks of horizontal e0 and e2 was not examined.
