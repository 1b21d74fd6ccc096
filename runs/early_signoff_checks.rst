Sign-off checks before routing
==============================

While detailed routing ran, the checks of ``signoff`` that need no routed
layout were run on the clock-tree database of commit dd4f4ef (netlist of
b75787d). The database was copied and its 22 SRAM clock buffers renamed from
``macro_clock_N`` to ``macro_clock_N_buffer`` first, because the buffer and
its net shared one name and Yosys could not read back the netlist that
``signoff`` writes::

    ERROR: Cannot add cell `\macro_clock_0' because a signal with the same
    name was already created

The flow now gives the buffers the new names itself (commit cddd59b). The
runs used ``-D results=... -D final=4_cts`` to point ``[files]`` at the copy.

=============  ======  ==============================================================
Check          Result  Note
=============  ======  ==============================================================
size           PASS    32,840 synthesised cells, 30,693 without buffers and ties
structure      FAIL    first run: htrans[0] unread and not listed
structure      PASS    after the listing: 16 constant outputs and 32 unread inputs, each listed
crossings      FAIL    first run: the read data register is access_read_data, not read_hold
crossings      PASS    after the rename in the configuration: synchronisers, qualified buses, reset
gatesim        PASS    all 11 runs on the synthesised and the clock-tree netlist, from three random starts and from all ones (262 s)
=============  ======  ==============================================================

Not run here: equivalence, timing, layout, decks, power and IR drop, which
need the routed database.
