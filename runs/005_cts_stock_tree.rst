Stock clock tree on the bank
============================

The first clock tree run on the placed bank used the stock tree builder,
with the macros' clock pins taken off before the tree and put back on the
register tree after it.

The tree builder placed the free-running flops about 400 ps after the
clock gates' clock pins, and the gated registers between 155 and 400 ps,
adding 22 to 27 delay buffers to balance the branches. Setup before repair
read -290 ps. Hold repair then stopped at the database's buffer limit::

  [ERROR RSZ-0060] Max buffer count reached.

with 2,614 hold endpoints and 4,459 buffers inserted. Estimating the clock
wires on M5 with a BUFx12 tree, and smaller clusters, changed neither the
skew nor the stop, and both were taken out again.

The cause lies in how the builder balances gated against free branches,
so the next run builds the tree with that in mind. Nothing past the tree
was run.
