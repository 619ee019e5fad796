Miss-table depth from the first synthesis
=========================================

The first synthesis of the complete RTL, with the project's synthesis script
(registers kept, LVT, RVT and SLVT at SS, 640 ps), gave 96,035 cells at the planned
depth of 48 entries, against the specification's estimate of about 78,000. The
miss table is the only unit that scales with ``MT_ENTRIES``, so the depth was
reduced until the count came nearest 78,000.

=============  ========  ==========  ================  =========================
MT_ENTRIES     Cells     Registers   Area (um2)        Estimated miss at 640 ps
=============  ========  ==========  ================  =========================
48             96,035    20,647      28,538            not recorded
32             82,702    18,663      26,866            112 ps
26             78,386    17,919      26,214            98 ps
=============  ========  ==========  ================  =========================

An entry costs about 830 cells, against the plan's 470, because each entry holds
its key, a deadline, an attempt count and its state, and the match, bypass and
timer compare are replicated per entry. ``MT_ENTRIES`` is set to 26. The miss-rate
run then gives 25.5 misses per microsecond with 26 entries, 0.98 per entry against
the limit of 0.9.

The 48-entry count comes from the flow's synthesis of the RTL before the pending
lists were reworked to one park and one replay a cycle. The 32 and 26 counts come
from the current RTL, synthesized into build/lead, and are repeated by ``make synth``.

The counters were later corrected (refused hits in ERROR_COUNT, FILL and NACK counted by
the miss table), and the same synthesis now gives 77,906 cells and 17,921 registers.
