.. ==========================================================================
.. release_1_2_1.rst
.. The runs of release 1.2.1, flow and bench
.. ==========================================================================

============================
Release 1.2.1 flow and bench
============================

Release 1.2.1 changes no block. Its three layouts (release 1.0, release
1.1's ECO and release 1.2) are those of run 36, and each stage output is
compared with run 36's byte for byte. It mends the changed-register
finder of release 1.1's ECO, makes the flows' outputs repeat from run to
run, adds the bench's open checks, and runs the new parts in CI.

1 Changed-register finder
=========================

1.1 Cause
---------

The finder compares release 1.0's padded synthesis with the patched
synthesis register by register and lists the compare points that
differ, whose cones the ECO replaces. Its default search stops at the
first difference. The points that the report lists beside it are those
that the other threads had reached by then, and the report's own
diagnosis marks the rest as undecided. On run 36's netlists, one thread
listed 3 points with 37,555 undecided, four threads listed 5 with 1 to
10,070 undecided, and eight threads listed 3 or 5. The list's cut flag
is set whatever the count, and the released script took any list whose
length matched the count that the report gave, so a short list passed.

1.2 Fix
-------

The finder now runs the equivalence tool's points search, which decides
every compare point in one sweep and gives each a verdict (differs, or
open when undecided). A list is taken only when all of the following
hold, and the stage fails otherwise:

* the exit status is 0 (equal, every comparable point compared) or 2
  with one points-left reason, and no budget ran out;
* every collected compare point is common to both designs, and none is
  one-sided, open, broken or skipped;
* the reason lists as many points as it counts, and every listed point
  has the verdict differs.

The cut flag is no longer read. Point names and the list's format are
unchanged, so eco/scope_points.txt still applies. A failed run removes
the old list, and the scope check (``eco1-scope``) runs the finder itself
and prints its FAIL line when the finder gives no complete list. The
failure paths were each seen once on run 36's netlists: a candidate that
the tool refused (exit 3), a wall budget of 1 s (budget ran out), and a
step budget of 50 (10,932 points open, 5,094 listed), each ending in
``eqcheck_points: FAIL``.

1.3 Repeat record
-----------------

``make finder-record`` runs the finder ten times at 1, 4 and 8 threads on
three inputs, each also with one planted register
(tests/cases/finder/planted_register.txt) whose data input is inverted
by ``scripts/plant_register.py``: release 1.1's synthesis against
release 1.0's padded synthesis (the ECO's finder), release 1.1's final
netlist against the same (the scope check), and release 1.2's final
netlist against its synthesis. Release 1.2's synthesis is not compared
with release 1.0's, because it holds a clock gate that release 1.0's
lacks and a register-by-register comparison has no answer for it. A set
passes when its ten runs give one list equal to the expected one (the
five points of eco/scope_points.txt, six with the planted register, none
and one for release 1.2), or a planted set fails every run.

The released finder, run by the same record on run 36's netlists, failed
every set:

=============================  =======  ====  =====  ==================  ======
Input                          Threads  Runs  Lists  Answer              Result
=============================  =======  ====  =====  ==================  ======
release_1.1_synthesis          1        10    1      3 points            FAIL
release_1.1_synthesis          4        10    2      3 points; 5 points  FAIL
release_1.1_synthesis          8        10    2      3 points; 5 points  FAIL
release_1.1_synthesis planted  1        10    2      4 points; 6 points  FAIL
release_1.1_synthesis planted  4        10    1      4 points            FAIL
release_1.1_synthesis planted  8        10    2      4 points; 6 points  FAIL
=============================  =======  ====  =====  ==================  ======

The planted input's four-point lists would have passed its script, with
the planted register or two released points left out. The new finder on
run 36's netlists gave one list in every set (180 runs, longest 9 s):

=============================  =======  ====  =====  ========  ========  ======
Input                          Threads  Runs  Lists  Answer    List sum  Result
=============================  =======  ====  =====  ========  ========  ======
release_1.1_synthesis          1        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis          4        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis          8        10    1      5 points  a2b7cdb8  pass
release_1.1_synthesis planted  1        10    1      6 points  5c9adf74  pass
release_1.1_synthesis planted  4        10    1      6 points  5c9adf74  pass
release_1.1_synthesis planted  8        10    1      6 points  5c9adf74  pass
release_1.1_final              1        10    1      5 points  a2b7cdb8  pass
release_1.1_final              4        10    1      5 points  a2b7cdb8  pass
release_1.1_final              8        10    1      5 points  a2b7cdb8  pass
release_1.1_final planted      1        10    1      6 points  5c9adf74  pass
release_1.1_final planted      4        10    1      6 points  5c9adf74  pass
release_1.1_final planted      8        10    1      6 points  5c9adf74  pass
release_1.2_final              1        10    1      0 points  e3b0c442  pass
release_1.2_final              4        10    1      0 points  e3b0c442  pass
release_1.2_final              8        10    1      0 points  e3b0c442  pass
release_1.2_final planted      1        10    1      1 points  679ac4a6  pass
release_1.2_final planted      4        10    1      1 points  679ac4a6  pass
release_1.2_final planted      8        10    1      1 points  679ac4a6  pass
=============================  =======  ====  =====  ========  ========  ======

A first try of this record read release 1.2's final netlist while a
picture run of this release wrote release 1.0's netlist through a link
into run 36's folder, and its release 1.2 sets failed on an unmatched
register. The file was put back, equal to the integrator's build of the
same commit, and the record was run again with run 36's folder set
immutable.

With the new finder, the patched synthesis gave release 1.1's
changed_points.txt, eco_cones.txt and eco_edits.tcl byte for byte as run
36's. The whole sign-off run of section 7 rebuilds the ECO's database
from them.
