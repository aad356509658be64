Runs
====

Every run that decided something, in order. Slack is at SS with OCV and
uncertainty, on ideal clocks before the clock tree. Area is standard-cell
area without macros.

=================== ============ ========= ========== ============ ========== ===== ================= ========
Run                 Stage        WNS (ps)  TNS (ps)   Hold (ps)    Overflow   DRC   Cells             Record
=================== ============ ========= ========== ============ ========== ===== ================= ========
first_synthesis     synthesis    n/a       n/a        n/a          n/a        n/a   136,091           first_synthesis.rst
place_1             placement    -262      -93,554    20.0         none       n/a   136,869           place_1.rst
place_2             placement    -3.1      -35        19.8         none       n/a   138,999           place_2.rst
=================== ============ ========= ========== ============ ========== ===== ================= ========

Runs ``place_1`` and ``place_2`` reached placement only, so no DRC count
exists yet. Overflow is that of the placer's trial global route.
