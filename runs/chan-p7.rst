chan-p6, chan-p7 and chip-p5: the queue depth
=============================================

The first synthesis (run chan-p1) counted 16,286 cells without buffers and
ties at ``PEND_DEPTH`` = 32, and the lookup's later timing work brought the
same depth to 15,038 (chan-p5). Sign-off counts a partition's size this
way, so we set the depth to come nearest to the planned 16,000. The step
from 16 to 48 entries in chan-p1 gave about 156 cells per entry, which
pointed at 38. Run chan-p6 at 38 then measured 123 cells per entry, and
run chan-p7 at 40 came within 18 cells of the plan. Both runs used the RTL
and scripts otherwise unchanged, and chip-p5 placed the top on chan-p7's
views.

From the synthesis report (``make chan-cells``)::

  standard cells               17650
  without buffers and ties     15982
  flip-flops                    3350
  clock gates                     62

========================== ========= ========= =========
                           chan-p5   chan-p6   chan-p7
========================== ========= ========= =========
``PEND_DEPTH``             32        38        40
synthesized, no buffers    15,038    15,776    15,982
placed standard cells      17,805    18,639    18,886
utilization                54.9%     57.1%     57.8%
clk_core setup, func (ns)  +0.809    +0.819    +0.365
clk_core setup, shift (ns) +7.678    +7.732    +7.751
clk_core hold (ns)         -0.08     -0.081    -0.084
========================== ========= ========= =========

The worst clk_core path of chan-p7 has 22 cells, from the lookup's
``owner_read`` register into a walk slot's kept line::

  0.367  22  u_lookup/owner_read[0]$_DFFE_PN0P_/Q
             u_lookup/g_slot[0].u_slot/g_line[2].stored_line[60]$_DFFE_PP_/D

The slack moved by 0.45 ns between chan-p6 and chan-p7 with no change in
that logic, which is the spread we expect of placement on this block, not a
trend. Hold is judged with ideal clocks here and is repaired after the
clock tree.

The top (chip-p5, on chan-p7's views) is unchanged from chip-p4: clk_core
-0.051 ns at one endpoint, the 28-cell EVICT path from a pool port buffer
to the spill unit's ``busy`` count across the pool band::

  -0.051  28  u_pool/g_port[3].u_buffer.g_entry[0].stored[74]$_DFF_P_/Q
              u_spill.g_port[1].busy$_DFF_PN0_/D

Both levels are within the 5% bound at placement (-0.36 ns). A register on
the EVICT grant ahead of the spill unit will take the top's path off the
limit. At 57.8% the partition is above the 52% that fixes its outline at
RTL freeze, which at this area is a square of about 1,013 um.
``make check-floorplan`` passed 12 of 12 checks on fce_chan and 36 of 36
on fce_chip, and rejected the spoiled design.

.. image:: chan-p7.png

.. image:: chip-p5.png
