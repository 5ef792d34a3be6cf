=================================
Bench: result credits at N_I = 2
=================================

With N_I = 2 the ``overflow_one_j`` run failed: the first one-j batch never returned a
result, and the watchdog ended the run. At N_I = 4 every run had passed.

The credit counter of ``efa_result_out`` added ``CREDIT_BITS'(~batch_draining)``, which
widens ``batch_draining`` before inverting it, so each result taken outside a drain took a
credit away instead of giving one back. At N_I = 4 the counter ran from 32 down through
zero and wrapped back to 32, so drains never stalled; with 16 particles it stopped at zero.
The fix writes the two cases out, and all twelve runs pass again at commit 5b53908.
