RTL freeze
==========

The RTL is frozen at commit 9fa4320, whose last change registered the
EVICT grant in the spill unit (run chip-p6's worst placed path). From
there on an RTL change needs a reason from a report, a review row or a
failing test, and is listed here.

At the freeze, at both levels (``signoff run --only
bench,coverage,mutants``):

=========== ========================= ============================== =====================
level       bench                     coverage (lines, branches)     mutants (all, control)
=========== ========================= ============================== =====================
fce_chan    15 of 15 items            99.2%, 98.9%                   93.3%, 95.0%
fce_chip    14 of 14 items            99.4%, 99.2%                   86.7%, 100%
=========== ========================= ============================== =====================

The fce_chan figures are from the full sign-off run of run chan-f1, the
fce_chip ones from ``signoff run --only bench`` and ``--only
mutants,coverage`` on the frozen RTL. The surviving mutants are those
listed in the README.

The partition outline is fixed with the freeze at 1,012.80 by 1,013.04 um
(52% for the placed cells and banks of run chan-p7, derived in the
specification's Sizes and margins), and the die at 2,856 by 3,446 um
(9,841,776 um2).
