signoff-partition-5: the partition recorded whole from a clean clone
====================================================================

A clean clone of the repository at b1fb972, with an empty build folder, built the partition from synthesis to
GDS with the committed flow (6 layout threads) in 9 minutes. Its ECO database and DEF came out byte-identical
to those of signoff-partition-4 (10_eco.odb md5 a724ea2eac540bccb98dca6692508967, final.def md5
f7d16e13d5031eb8340310dc2e4fd86f); the GDS differs only in the date that the stream writer puts in its header.
The sign-off command then ran whole on it with ``--record`` and 4 cores, in 33 minutes of wall time. The log
is signoff/hj_partition-5.log in this folder.

.. code-block:: text

   SIGNOFF PASS hj_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to runs/signoff.csv equals the one that signoff-partition-4 had recorded, so the
file did not change for this level: setup +21.7 ps at SS, hold +6.3 ps at FF, 28.8 mW on the workload, 22,221
timed endpoints. The lock check had nothing to compare with in a clone outside the project's parent folder
(N/A); ``signoff lock`` in the project's own checkout passed. The three mutants that survive are those of
signoff-partition-4 (one in ``rsp_seq``, which the top leaves open, and two in control, listed in the README).
