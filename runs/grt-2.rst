Fanout headroom for antenna diodes, stopped at global route
===========================================================

Run route-1's final report showed the pad nets and one register's net over the fanout limit of 8
once antenna repair had added its diodes after detailed routing. This run set a maximum fanout
of 6 for the whole design after the tree, so that repair at global route would leave room for
diodes.

.. code-block:: none

   5_1_grt  RSZ-0035 Found 4698 fanout violations.  RSZ-0038 Inserted 5005 buffers in 4700 nets.
            RSZ-0094 Found 24 endpoints with setup violations (route-1: none)

The limit buffered nearly every net with seven or eight loads, about 9% more cells, and cost
setup. Sign-off counts antenna diodes as capacitance and not as fanout (its electrical check
says so), so the headroom bought nothing that sign-off judges. The run was stopped during
detailed routing and the limit removed. The static control inputs keep the buffer beside their
pads, which takes the long wires off the pad pins.
