.. ==========================================================================
.. placement_8_lanes.rst
.. First placement, 8 lanes
.. ==========================================================================

=============================
First placement at 8 lanes
=============================

The first full-size placement, with scan flops in and the chains
stitched, missed setup at SS by 160.5 ps on 22 endpoints. Fifteen of
them ended at the sweeper's ``row_cur`` register, and every one of those
paths started at a single select register: ``rotate_q`` drove the 512
rotation multiplexers and ``read_bank_q`` the 768 bank multiplexers of
the sample buffer, across the whole 200 um of the macro bank. The placer
had strung about 50 inverters on each of these nets.

The lines below are from the placement's setup report.

::

    WNS -160.5 ps  TNS -881.1 ps  22 endpoints
    u_sweeper.row_cur[5]    from u_sweeper.rotate_q ...     -160.5
    u_sweeper.row_cur[261]  from u_sample_buffer.read_bank_q  ...

The fix went into the RTL: each 32-bit slice of each quarter now has its
own copy of the rotation select, and each 32-bit slice of each macro its
own copy of the bank select (commit 7915882). Synthesis keeps equal
registers, so the copies survive. At 10 lanes the same paths then showed
+90 ps after routing.

==================  =========  ==================
Figure              Run 1      After the fix
==================  =========  ==================
WNS at SS           -160.5 ps  +20.4 ps (run 6)
Failing endpoints   22         0
==================  =========  ==================

The other seven endpoints (the results memory's write data, one lane,
the estimator and the ingress) were not studied at 8 lanes. None of them
fails in run 6 at 10 lanes. Global-route overflow was 504
(M4 379), and a 4.32 um soft keep-out along the top of the memory row
reduced it before routing was tried.
