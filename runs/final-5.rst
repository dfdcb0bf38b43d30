final-5: the gated RTL on the guided floorplan
==============================================

The first layout of the clock-gated RTL (379 new gates) with the lane guides and the monitor's access, built with
``make final THREADS=8`` at ddf2129 and again with ``THREADS=10`` after the merge of the style branch, which changed
scripts of the stages without changing what they do. Both builds gave the same final DEF and netlist (SHA-256
b9bcdd6e... and 03cf000f...).

=========================  ==========================  ==========================
figure                     release 1.0 (final-4)       final-5
=========================  ==========================  ==========================
cells at synthesis         101,845                     103,052
cell area at synthesis     15,071.7 um2                15,294.5 um2
outline                    149.688 x 209.520 um        150.768 x 210.600 um
                           (31,362.6 um2, 1.3997)      (31,751.7 um2, 1.3968)
clock gates                18                          397
GR edges over the reduced  1,015                       418 before repair
capacity
sign-off setup, SS         +20.2 ps                    +10.2 ps (scan input to SI)
sign-off hold, FF          +13.5 ps                    +13.5 ps
power, triple write        59.88 mW                    45.02 mW (power-2)
=========================  ==========================  ==========================

Sign-off's slack and electrical checks ran alone (``--only slack,electrical``, 20 minutes) and passed, 54 of 54 and
19 of 19. The whole sign-off has not run on this layout yet.

The flow's own timer disagrees with sign-off on the scan input paths. At the end of the ECO stage it read -39.5 ps of
shift hold at FF on 14 chain heads and +1.5 ps of func setup at SS on the same ``scan_in`` to ``SI`` paths, where
sign-off reads +14.0 ps and +10.2 ps. The input budgets count from the chosen reference register's clock arrival.
In the flow's session, which holds the func and shift modes with several corners, that reference came out at 45.7 ps
in shift at FF while the chain heads, behind their slot gates, are clocked at 260 ps, so the repair padded these paths
with up to five hold cells each, which then set the func setup. Sign-off times one corner at a time and finds the
reference near the registers' mean. The hold buffers doubled to 7,355 as a result. We have not yet changed the flow
for this.

The global route still runs over the reduced capacity (25% held back) in 418 GCell edges before repair, all with
free tracks, mostly in the trackers' bands (``images/final-5-congestion.png``). Detailed routing ended with no
violation. In the trials on release 1.0's netlist the same floorplan gave 176 to 465 such edges against 1,015 in
final-4.
