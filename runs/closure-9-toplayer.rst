Closure 9: shapes above TopMetal1
=================================

Sign-off's routing check counts 86 signal nets with shapes above
TopMetal1 (runs chip-f7, chip-f8, chip-f9 and chip-g2). Its shape list
holds exactly three TopMetal2 shapes per net, all at the bond pad: the
chip's terminal (70 x 70 um), the bond pad's own ``pad`` pin (the same
box) and the I/O cell's ``pad`` pin strip (3 x 70 um), which abuts it. 24
are on the west edge (x = 105 um), 23 on the east, 21 on the south and 18
on the north; 59 input pads, 20 16 mA and 7 4 mA outputs. Neither the
routed DEF nor the shape dump's nets hold a signal wire or via on
TopMetal2 or TopVia2.

These shapes are the opening of every pad of the kit, and no layout that
keeps the bond pads can avoid them, so the row in ``signoff/pending``
starts with 'tool:'. The project's own check stands in: ``make
top-layer-check`` writes the routed DEF and fails on any signal-net wire
or via above TopMetal1 outside the bond pads, or a terminal there outside
them::

    PASS top_layer no signal wiring above TopMetal1 outside the bond pads
    PASS rejected spoiled.def: FAIL net _0000_ layer TopMetal2 wire (1417.000, 1722.000) to (1439.000, 1724.000) um

(run chip-g2; the spoiled DEF is the same with one TopMetal2 wire added
to a signal net.)
