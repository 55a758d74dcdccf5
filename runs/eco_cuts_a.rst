Cone cuts at logic of the base, run a (failed)
==============================================

A trial of a smaller patch for attempt ``eco_route_a``'s RTL: each net of a copied cone
whose function equals a net of the base would be taken from the base, and the cone
behind it not copied. The function was compared by random simulation of both
synthesized netlists, with the same random values on registers, ports and macro pins of
the same name, 8,192 values a net in blocks of different probability (1/2 down to 1/128
and up to 127/128), and only base nets whose cells the base's final netlist still has
were used. Nets fed by a new register were never cut.

::

   cones: 1126 cells in the full cones, 457 after 326 cuts at nets of the base

The patch then added 598 cells instead of 1,267 and removed 52. The sign-off's
equivalence check on the patched database failed on one register::

   FAIL  equiv        5 of 6 items passed, 130 s
           fail registers: 1 of 8175 registers' next states differ from the synthesised netlist: u_sched.take_allowed

The same check passes on the full cones (run ``eco_route_a``). A simulation of the
patched netlist against the new netlist on the same 8,192 values found every register's
next state equal, so one cut in the cone of ``take_allowed`` differs from its base net
only on input values that the random values never reach, such as the scheduler's
comparisons of a bin and a pass with their last values. Random simulation alone
therefore cannot choose cuts. Each cut needs a proof before it is used, for example a
SAT check of the two nets' cones with the registers as shared inputs. The trial's
script is not in the repository.
