chan-f8: the partition rebuilt in an empty build folder
=======================================================

The partition of commit baccdf5 (the flow of run chan-f7, unchanged),
built by ``make chan-gds chan-abstract`` in a new checkout with an empty
build folder on a new machine (8 threads a stage, 50 minutes to the
views), then ``signoff run signoff/fce_chan.toml --record`` and
``--release``. Every figure of sign-off's record equals run chan-f7's
(setup 0.475622 ns, hold 0.007122 ns, 17,650 synthesized cells, 1.19214 m
of wire, 8.86961 mW): the flow repeats at a pinned thread count.

Sign-off::

    PASS  slack        42 of 42 items passed, 110 s
    PASS  drc          3 of 3 items passed, 1077 s
    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       1 of 1 items passed, 104 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels   (--release)

Worst slack (ns) by mode and corner, with the endpoint::

    setup/func/slow_1p08V_125C   0.47562  u_lookup/owner_read[0] to u_lookup/g_slot[0].u_slot/g_line[1].stored_line[17]
    hold/func/fast_1p32V_m40C    0.007131 u_lookup/g_slot[0].u_slot/bucket_write_data[2] to u_bank0/u_macro/A_DIN[2]
    setup/shift/slow_1p08V_125C  9.191    ring_en to u_ring.shift[31]
    hold/shift/fast_1p32V_m40C   0.007122 the same SRAM write data

=====  ======  ==========  ==========
mode   corner  setup       hold
=====  ======  ==========  ==========
func   slow    +0.476      +0.216
func   typ     +2.138      +0.075
func   fast    +2.529      +0.007
shift  slow    +9.191      +0.216
shift  typ     +10.960     +0.075
shift  fast    +11.974     +0.007
=====  ======  ==========  ==========

The setup items of this sign-off version name the worst register and
input endpoints; the output ports have items of their own
(``output_setup``, +1.788 ns slow). DRC 0 markers, LVS clean, static IR
drop 0.054% (0.643 mV on VSS), power 8.87 mW at the typical corner.
