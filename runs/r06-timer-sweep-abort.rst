r06: layout after the timer sweep fix
=====================================

The model's new prediction of timer sweeps showed that a command accepted so
that the timer sweep's start pulse met the command's abort left that sweep
running. The sweep now takes the abort over the start (*Design review*,
finding C6). The change went through the whole flow in a separate checkout
of the working tree, whose RTL, constraints and flow equal commit 4bf7b5a,
and the whole sign-off then ran on it.

Every check passed except ``rebuilt``, because the committed views still came
from the layout of s02. They were replaced by this layout's views in commit
77ef11f. The bench in that checkout was the one before the timer collision
cases were added.

=====================  ==========  ==========
Figure                 s02         r06
=====================  ==========  ==========
synthesized cells      40,441      40,712
setup slack, SS (ps)   +71.1       +70.2
hold slack, FF (ps)    +1.5        +7.3
cell area (um2)        9,016       9,092
hold buffers           4,554       4,965
power (mW)             68.8        68.9
=====================  ==========  ==========

::

  PASS  slack        63 of 63 items passed, 673 s
  PASS  mutants      2 of 2 items passed, 2388 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL jacamar_dsra (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The project's own checks passed on the same layout, the new scan capture
check among them (201,700 bits compared, none differing).
