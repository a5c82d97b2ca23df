Clock tree of the front end
===========================

The front end took the same flow as the bank in run 012 (clock wires estimated on M5,
constraints read again after the tree). It has no macros. The tree itself was good at once:

::

   registers 6039: insertion delay 262.2 ps (min 245.2, max 279.0), skew 33.8 ps
   clock gate clock pins 66: min 143.2, mean 148.8, max 154.4 ps
   free registers 1911: min 253.2, mean 265.0, max 279.0 ps
   gated registers 4128: min 245.2, mean 260.9, max 270.6 ps
   Before repair: setup WNS -9.3 ps, hold WNS -52.6 ps, 4 setup and 1622 hold endpoints
   [INFO RSZ-0046] Found 5008 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4340 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the 15 ps hold margin, nearly every scan input and every lane input port needs delay:
a scan input sits right on its neighbour's output, and a lane input may change at the mean
clock arrival while its port register clocks up to 45 ps later at the early corner. Plain
BUFx2 cells give too little delay each, and the resizer stopped at its limit of 20% of the
instances. The fix, for both levels, is to free the kit's HB delay cells for the hold pass
only (``SF_HOLD_CELLS``), after the setup pass has run with the platform's list (run 014).
