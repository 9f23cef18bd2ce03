.. ==========================================================================
.. models.rst : protocol model runs
.. ==========================================================================

=====================
Protocol model runs
=====================

``make model`` ran both Murphi models with rumur 2025.02.02 (C built with
``-O2 -mcx16``, four threads) on commit c82060a. Each model also has faulty
variants, selected by its ``FAULT`` constant, that the checks must catch.

The table gives the results of that run.

========================  ========  ========  =====================================================
model                     states    time      result
========================  ========  ========  =====================================================
``credit``                65,896    9 s       no error, liveness holds
``credit`` FAULT 1        -         < 1 s     caught: credit conservation fails
``credit`` FAULT 2        -         < 1 s     caught: credit reaches the link layer in reset
``vc_pipeline``           12,310    3 s       no error, liveness holds
``vc_pipeline`` FAULT 1   -         < 1 s     caught: read of a free slot
``vc_pipeline`` FAULT 2   -         < 1 s     caught: route of a free queue entry
``vc_pipeline`` FAULT 3   -         < 1 s     caught: a held flit is not requested
``vc_pipeline`` FAULT 4   -         < 1 s     caught: grant out of order
``vc_pipeline`` FAULT 5   -         < 1 s     caught: route of a free queue entry
``vc_pipeline`` FAULT 6   -         < 1 s     caught: head flag derivation
========================  ========  ========  =====================================================

The credit model has 2 VCs of 4 slots. FAULT 1 is a count that takes one
freed slot per cycle, and FAULT 2 a link layer that leaves reset after the
first credit. The shortest trace of FAULT 1 frees two slots of VC 1 in one
cycle (a consumed configuration flit and a read); that of FAULT 2 lands the
credit of cycle *R* + 20 on a link layer still in reset.

The pipeline model has 2 VCs of 4 slots (two per bank), route queues of 4
entries and packets of one or two flits. Its faulty variants drop a staged
write (1), lose the route bypass from the bank-write stage (2), ignore
declines (3), treat a void request as live (4), keep the route queue index
after a decline (5) and restore the head flag from the wrong flit (6). The
first version of this model explored over 9 million states without
finishing in 300 s. Each VC's pointers are now rotated to its oldest flit,
which is exact because the logic uses pointers only modulo their range.

Left out of both models: the real sizes (128 slots, 4 VCs), packets longer
than two flits, configuration contents, the congestion view, scan, the input
stages before the route is set, and the output register. The testbench
covers these.
