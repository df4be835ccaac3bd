Standalone hand-off constraints
===============================

The hand-off SDC of ``make views`` was the committed mode file, which sources
sign-off's SDC script by an absolute path and picks each port delay's reference
register at run time. Read in an OpenROAD session with ``/opt/signoff`` hidden,
the committed ``tex_l15_func.sdc`` stopped at its first command::

   couldn't read file "/opt/signoff/sdc.tcl"

First attempt
-------------

``flow/views.tcl`` first wrote one file a mode with both corners loaded, as
OpenSTA's ``write_sdc`` gives it: plain numbers, the reference pin named, and
the change order's constraints folded in for its revision. On the routed base
of run 014 ``make views-check`` then failed in the functional mode at SS::

   Views check: FAIL func slow setup_wns_ps hand-off 32.216 committed 29.964 gap 2.252 ps

The committed file, read at one corner as sign-off reads it, picks the
register nearest the mean arrival at that corner, while the file written with
both corners loaded kept the one nearest at both. One file a mode can't follow
that, so the views now hold one file a mode and corner
(``tex_l15_func_ss.sdc`` and so on), each written in a session of its own at
its corner. Each file's header names its reference pins with their late and
early arrivals, for a timer that takes no reference pin.

Check
-----

``make views-check`` reads each mode at SS and FF twice in a clean OpenROAD
session, once with the committed constraints and once with the hand-off file.
The hand-off session refuses a file that holds ``source``, ``/opt/signoff``,
that script's commands or ``clock_tree_built``, and fails if that script's
command exists after reading it. Every figure must be within 0.5 ps of the
committed session's. Both sessions read the views' netlist and SPEF. The
self-test changes one L1 input delay from 380 to 1,380 ps and must fail::

   Views check: FAIL func slow setup_wns_ps hand-off -711.524 committed 29.964 gap 741.487 ps

Results on the base of run 014, in ps:

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup WNS   Hold WNS    Setup TNS  Hold TNS
=====  ======  ==========  ==========  =========  ==========
func   SS      29.964      18.659      0          0
func   FF      230.460     4.070       0          0
shift  SS      158.543     18.659      0          0
shift  FF      503.337     6.041       0          0
=====  ======  ==========  ==========  =========  ==========

The hand-off and committed constraints gave these same figures to 0.000 ps in
every row. The views' SPEF is the router's extraction, so these slacks differ
from sign-off's by a few picoseconds. The comparison is between the two
constraint files on the same wires.

Results on the change order of run 014, whose files carry its 10 ps of hold
uncertainty and 90 ps transition limit, in ps:

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup WNS   Hold WNS    Setup TNS  Hold TNS
=====  ======  ==========  ==========  =========  ==========
func   SS      29.964      13.659      0          0
func   FF      230.454     1.366       0          0
shift  SS      158.543     13.659      0          0
shift  FF      503.337     2.578       0          0
=====  ======  ==========  ==========  =========  ==========

These too were equal to 0.000 ps in every row. Each revision's check took
about 16 minutes in eight sessions of four threads.

Not checked
-----------

Only OpenROAD's timer read the files. ``make views-check`` checks the
constraints' text for that script and that script's command after reading, and
does not hide the installation itself. The typical corner's files were
written and checked for their clocks by ``make views`` but not timed against
the committed constraints.
