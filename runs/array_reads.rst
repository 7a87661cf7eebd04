.. ==========================================================================
.. array_reads.rst
.. Array reads of the RTL and equivalence with the x kept free
.. ==========================================================================

===============================
Array reads and equivalence
===============================

The equivalence job treated an x of the reference as any value, on the
belief that the RTL reads some arrays past their end. Every read of the
RTL whose index is a signal was listed, with the range that the index
can take, as the table below gives. None goes past its end.

=============================  ===========================  ====================================  ==============
Place                          Array (declared)             Index                                 Range
=============================  ===========================  ====================================  ==============
cell_filter.sv:268             ``job_shift[127:0]``         ``4*cell_index +: 4``, 5-bit index    bits 0 to 127
egress.sv:51, 101, 102, 156    ``slot_low/high/last[1:0]``  ``fill_slot``, ``drain_slot``         0 to 1
egress.sv:164, 166             ``slot_data[1:0]``           ``drain_slot``                        0 to 1
lite_regs.sv:586               ``cell_shift[127:0]``        ``32*command_address[3:2] +: 32``     bits 0 to 127
lite_regs.sv:587               ``finger_enable[255:0]``     ``32*command_address[4:2] +: 32``     bits 0 to 255
lite_regs.sv:610               ``results_rdata[127:0]``     ``32*window_word +: 32``, 2 bits      bits 0 to 127
lite_regs.sv:500 (a write)     ``finger_enable[255:0]``     ``window_index[7:0]``                 0 to 255
memory wrappers                256 or 128 words             8-bit or 7-bit address                the depth
=============================  ===========================  ====================================  ==============

Reads indexed by a loop or generate variable were checked against their
constant bounds (lane, estimator, multiply pipe, sweeper and sample
buffer), and all lie in range. A lint with every warning on gave 15
warnings, none on a select range, and the synthesis front end's
elaboration with every warning gave 49, none on an index. Its four
shift cells for these reads all stay in range.

The only x of the reference is the default of five priority
multiplexers that its writer builds from if/else chains in ``ingress``
(``buffer_macro0``, ``buffer_addr0``, ``buffer_macro1``,
``buffer_addr1`` and ``dropping_q``), each selected only while one of
its conditions holds. The job therefore now keeps that x free, so that
the netlist must agree whatever value it takes, and no assertion or RTL
bound was needed. The results are in the table below.

=========================================  ===================================  =========
Netlist                                    Result                               Time
=========================================  ===================================  =========
routed, layout of commit deb2b3b           equivalent                           50 s
the same with ``irq``'s buffer inverted    not equivalent, at ``irq``           about 5 min
the same with one AND2 made an OR2         no verdict, stopped by hand          740 s
routed, layout of commit 4c0064e (run 14)  equivalent                           28 s
=========================================  ===================================  =========

The third case is a fault that the job did not decide within the time
it was given, which counts as a failure of the check and not as a pass.
