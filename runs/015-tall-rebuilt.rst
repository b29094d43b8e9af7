Release 1.2 rebuilt beside the wide derivative
==============================================

The build folder was empty at the start of release 1.3, so the tall layout of release 1.2 was built again from the
committed files with ``make final gds`` (synthesis included, four layout threads) at commit 21ffc4c. Its final DEF
has SHA-256 cabc99d6..., the release's. The flow's final report read +33.3 ps setup at SS and +12.4 ps hold at FF,
the figures of run 013.

The flow scripts then took the layout as a variable (``LAYOUT``, commits c9d984e, e244d50 and 0cf9c94), with the
tall layout's values and code paths unchanged. Each time, the whole tall flow was run again in a scratch folder,
and it gave the same final DEF::

    after c9d984e    6_final.def  cabc99d62a4063ef49e1179e3dd0cae3ac801468e309f6b7407051d1907cc1b7
    after 0cf9c94    6_final.def  cabc99d62a4063ef49e1179e3dd0cae3ac801468e309f6b7407051d1907cc1b7

``make release-1.2`` (commit f37a396) rebuilt commit 820103f in a worktree with its own build folder and compared
its final DEF::

    PASS release 1.2: build/releases/1.2/build/flow/6_final.def sha256 cabc99d6..., released cabc99d6...
    release 1.2: make final took 224 s

Leakage at TT by threshold, from ``make leakage`` on the final netlist (commit 73f98a3). Each cell counts the
leakage that its Liberty view states without a condition, the mean over its input states. The RAM and sensor views
are typical-only, so their figures are estimates.

=========  ======  ===============  ==============  =============
Cells      Count   Share of logic   Leakage (uW)    Per cell (nW)
=========  ======  ===============  ==============  =============
RVT        36,652  62.1%            6.213           0.170
LVT        10,165  17.2%            18.358          1.806
SLVT       12,187  20.7%            173.150         14.208
Logic      59,004  100%             197.721
Macros     19                       2,520.2
=========  ======  ===============  ==============  =============

Not run here: the sign-off of the tall layout, which run 017 makes from a clean checkout.
