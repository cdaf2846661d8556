R010 Macro clock lead aimed from the extracted figure
====================================================

The macro clock pins must lead the mean flop by 40 to 60 ps at SS and by at
least 25 ps at FF (DR-1, `make check-clock`). In R008 row 5 led by 59.8 ps at
SS, 0.2 ps inside the bound. The clock step aimed every row at 53 ps on
placement estimates before the timing repair, and the figure after the
repair and extraction differed from that by row:

.. list-table::
   :header-rows: 1

   * - Row
     - Repeaters
     - Lead at SS, estimate before repair
     - Lead at SS, extracted
     - Lead at FF, estimate before repair
     - Lead at FF, extracted
   * - 0
     - 2
     - 50.3 to 51.8
     - 53.0 to 54.2
     - 28.7 to 30.4
     - 30.6 to 31.8
   * - 1
     - 2
     - 49.0 to 50.8
     - 49.5 to 51.1
     - 29.6 to 31.5
     - 28.7 to 30.4
   * - 2
     - 1
     - 49.6 to 52.3
     - 49.8 to 52.2
     - 29.6 to 32.6
     - 29.2 to 31.9
   * - 3
     - 2
     - 50.9 to 53.0
     - 53.6 to 55.4
     - 29.1 to 31.3
     - 30.9 to 32.8
   * - 4
     - 3
     - 53.1 to 55.3
     - 55.0 to 58.1
     - 29.7 to 32.0
     - 30.2 to 33.5
   * - 5
     - 3
     - 53.4 to 55.9
     - 58.5 to 59.8
     - 27.7 to 30.3
     - 31.0 to 31.9

Cause
-----

Two errors added up. The trim moved only the row buffer, whose size steps
move a row by 8 to 9 ps at SS, so it accepted any row within 3 ps of the aim.
And extraction added lead to the rows with long repeater chains. Traced pin by
pin on row 5, the estimate and the extraction part by 5 ps at the tap, by
10 ps at the row buffer and by 12 ps at the macro pin, against 8 ps for the
mean flop: the estimate prices every clock wire as M5, while the router takes
the 50 um repeater wires to upper layers of lower resistance. A global-route
estimate was no better (56 to 61 ps on every row, 3 to 8 ps over the
extracted figure).

Fix and attempts
----------------

Over R008 and R010a the lead grew from the estimate before repair to
extraction by about 0.75 ps at SS and 0.35 ps at FF for each repeater, with a
scatter of about 1.5 ps. The clock step now aims each row at 52.5 ps at SS
less that offset, and holds every pin to at most 57 ps at SS and at least
28 ps at FF, both moved the same way, which is 3 ps inside the check's bounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Trim
     - Extracted lead, SS
     - Extracted lead, FF
     - Outcome
   * - R009a
     - row buffer alone, within 2 ps of the aim
     - not measured
     - not measured
     - The 8 to 9 ps steps overshot and the loop did not settle: rows 3 and
       5 ended at 42 to 47 ps at SS and 24 to 27 ps at FF, row 4 5 ps over
       its aim.
   * - R010a
     - every pair of row buffer (5 sizes) and last repeater (4 sizes), nearest
       the aim at SS
     - 46.3 to 53.2
     - 23.8 to 32.4
     - Fails at FF: row 5's nearest pair keeps only 52% of its lead at FF,
       23.8 ps.
   * - R010b
     - as R010a with both bounds ahead of the aim, a delay buffer when the
       best pair was still early of the aim
     - 32.3 to 55.2
     - 14.2 to 33.4
     - Fails: row 5 met its FF floor only early of its aim, took a delay
       buffer and fell 20 ps late.
   * - R010c
     - as R010b, a delay buffer only when the best pair is over the SS
       bound
     - 48.3 to 57.6
     - 28.1 to 32.5
     - Passes, 2.4 ps inside the SS bound and 3.1 ps over the FF floor.

Run R011 is the final layout of this step: the same clock step as R010c with
the scan chains of R009 taken nearest flop first (its sign-off is in the
R009 record). Per row, extracted (`make check-clock` reads the same, 48
pins):

.. code-block:: text

   row  SS (ps)        FF (ps)
   0    51.4 to 52.5   28.9 to 30.4
   1    47.9 to 49.7   28.3 to 30.2
   2    50.9 to 53.2   29.8 to 32.3
   3    51.1 to 52.3   29.1 to 30.5
   4    49.3 to 52.5   27.1 to 30.5
   5    55.9 to 57.4   28.9 to 29.7

   CLOCK ss macro pins 48 advance min 47.9 max 57.4 slew 36.5 ps
   CLOCK ff macro pins 48 advance min 27.1 max 32.3 slew 19.3 ps
   CLOCK tt macro pins 48 advance min 35.1 max 39.7 slew 25.1 ps

So every pin is 2.6 ps inside the SS bound and 2.1 ps over the FF floor.
Row 5 is the row with the least margin at both ends. Its repeater chain of
about 150 um from the tree's root keeps a smaller share of its lead at FF than
the other rows, so its FF floor sets it high at SS. Its SS lead came out
3.6 ps over the estimate, more than the model's 2.3 ps, and row 4's FF lead
1.1 ps under its floor, both within the model's scatter. Hold at every macro
input is met at SS and FF at sign-off (run R011, sign-off `slack`).
