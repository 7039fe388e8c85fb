.. ============================================================================
.. 39_earlier_configurations.rst    Releases 2.1 and 2.0 in a 2.2 checkout
.. ============================================================================

Runs 39 and 40: the 2.1 and 2.0 configurations in a 2.2 checkout
================================================================

Release 2.2 keeps the configurations of releases 2.1 and 2.0, and only the
folder of the 2.1 views moved (views/release_2_1/). Both were signed off
whole in the working checkout at commit b15b53a, on the layouts that run 38
rebuilt byte for byte from a clean build folder (2.0 final DEF a70bec64…,
2.1 spare DEF f7f4561d…), after ``make views_2_1 views_2_0`` with 4 threads.
The built LEF and Liberty views of both releases, and the 2.1 spare map,
were equal to the committed ones. Each sign-off ran alone on the machine
with 8 cores.

Run 39, release 2.1
-------------------

``signoff run signoff/organetto_tq_2p1.toml -j 8 --out build/signoff_2_1``
took 94 minutes and ended as follows.

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 1026 s
    PASS  slack        42 of 42 items passed, 1787 s
    PASS  drc          3 of 3 items passed, 5135 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS organetto_tq_2p1: 31 passed; not applicable: antenna, levels, faults

Its figures equal the record of run 31, as given in the following table.

=====================  ===========  ===========
Figure                 Run 31       Run 39
=====================  ===========  ===========
setup slack            +8.14 ps     +8.14 ps
hold slack             +0.69 ps     +0.69 ps
power                  223.61 mW    223.61 mW
synthesized cells      158,017      158,017
cell area              29,431 um2   29,431 um2
=====================  ===========  ===========

Run 40, release 2.0
-------------------

``signoff run signoff/organetto_tq_1p6ghz.toml -j 8 --out build/signoff_2_0``
took 78 minutes and ended as follows.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 1760 s
    PASS  drc          3 of 3 items passed, 4534 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS organetto_tq_1p6ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the record of run 25, as given in the following table.

=====================  ===========  ===========
Figure                 Run 25       Run 40
=====================  ===========  ===========
setup slack            +5.73 ps     +5.73 ps
hold slack             +1.27 ps     +1.27 ps
power                  223.09 mW    223.09 mW
synthesized cells      158,017      158,017
cell area              29,152 um2   29,152 um2
=====================  ===========  ===========

Neither run wrote a record, and the release bars were not applied, since
both releases had their release runs (runs 32 and 26).
