r03: three timing passes on the core, judged at placement
=========================================================

Commit 112c227 (third timing pass of the core), flow scripts of e3c3870,
placement without setup repair. Ideal clocks, parasitics estimated from
placement. Synthesis gave 104,484 cells flat; the die came to 317.466 x
213.840 um at 52.2% of the free core.

The three passes moved logic out of the park decision and the pick. At
synthesis, with no wires, the core's worst slack went from -458 ps to -232,
-138 and -68 ps. After placement it moved far less:

=============  ==========================  ==========  ==========  ========
Run            RTL                         Synthesis   Placed WNS  Placed
                                           WNS (ps)    (ps)        TNS (ns)
=============  ==========================  ==========  ==========  ========
r01            40d1ac7, first RTL          -458        -1192.3     -5070
r02            4263906, second pass        -138        -722.4      -1380.7
r03            112c227, third pass         -68         -697.3      -1377.6
=============  ==========================  ==========  ==========  ========

The worst placed path of r03 starts at the arbiter's registered mask of
granted banks and ends at a `next` field of the grant pipeline::

  u_replay_arbiter.grant_banks[7]_reg/QN   127.42   127.42
  ...  25 cells, 11 of them placement buffers
  u_replay_arbiter.stage_next[5][5]_reg/D          1515.22
  slack                                             -697.33

The park decision still fans out from the bank order through each port's
chosen entry into the tail loop, the link-write fields and the `next`
fields of every grant in flight; at placement those nets span the west band
and carry about 500 ps of buffers and wire that the synthesis figure does
not see. The remaining fix is structural: apply the per-stream updates and
the `next`-field writes from the A1 register one cycle later, with a bypass
that keeps the tail loop one cycle in function. That is not done yet.

Congestion with the same placement script fell to 64,569 (M2 14,294, M4
26,209, M6 22,977), and 32 to 242 of each bank's 351 launch registers land in
their channel.
