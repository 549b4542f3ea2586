Run port-names: registers named after port bits, and the extraction
====================================================================

Cause
-----

Sign-off of run run5 (trial5r) left 96 nets at ss (57 at tt, 21 at ff) with
no or partial parasitics, and the power and IR analysis stopped on the tt
extraction with ``STA-1652 ... pin cpl_data[29]:12 not found``. The SPEF is
consistent with itself: net ``*51968`` (``cpl_data[29]``) has node
``*51968:12`` in its own section. Moving the sections of the 57 affected nets
to the front of the file left the 943 warnings as they were, so the order of
the sections is not the cause.

Flat synthesis names an output register after the port wire that it drives:
the final database of run5 holds 126 instances whose names, with their
escapes taken off, equal the name of a port net (``cpl_data\[29\]``,
``axi_rdata\[0\]`` and so on). SPEF joins an instance to its pin with the same
``:`` that joins a net to its node, so the reader takes ``cpl_data[29]:12``
for pin ``12`` of the register ``cpl_data[29]``, finds no such pin, and drops
the node.

Change
------

``flow/lib/names.tcl`` renames each such register to the port's base name
with ``_reg`` (``cpl_data_reg[29]``), in the final stage and in the ECO stage
before fill. No cell, pin or wire changes.

Trial
-----

The 126 registers of run5's final database were renamed by the same
procedure into ``build/run5n/final/mcs.odb``, and ``signoff run`` was run on
it with ``--only parasitics,power,ir,rtl`` (scratch configuration that names
that database):

=================================== ======================= ==================================
Check                               run5 (trial5r)          run5 renamed (run5n)
=================================== ======================= ==================================
parasitics, nets without or with    96 ss, 57 tt, 21 ff     0 at each corner
partial parasitics
power                               stopped (STA-1652)      118.35 mW, pass
ir, static drop                     stopped                 VDD 0.533 % (9.6 mV), VSS 0.508 %
                                                            (9.14 mV), both at SP1, limit 3 %
rtl (equivalence)                   pass, 7 of 7            pass, 7 of 7
=================================== ======================= ==================================

Each of those three checks failed in run5n only on its pending row, which
no longer had a failure under it. The rows stay until a full sign-off run of
the flow with the rename shows the same.
