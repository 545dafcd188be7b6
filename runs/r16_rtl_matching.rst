r16: the netlist against the RTL
================================

In r13 the sign-off command's `rtl` check proved only part of the final
netlist against the RTL, while `equiv` and `gatesim` passed on it. The same
check on r13's synthesized netlist, linked in its floorplan database, fails
the same way except for the clocks, so the cause lies in synthesis and the
clock items follow from it.

Registers merged in synthesis
-----------------------------

Yosys merges flops that have the same inputs and clock, and the flop that is
left carries one of the two names. In the r13 netlist 169 RTL registers lost
their flop this way:

===========================================================  ==========================================  =========
RTL register left without a flop                             Flop that holds the value                   Registers
===========================================================  ==========================================  =========
`u_station_N.launch_address[7:1]`                            `link_read_address[6:0]`, or the other way  56
`u_park_unit.park_write_index`, `park_write_bank`            `link_write_next`, one bit the other way    44
`u_ingress_N.head_number_register[4:0]`                      `head_register[317:313]`                    20
`u_ingress_N.skid_register[317:313]`                         `skid_number_register[4:0]`                 20
`u_replay_arbiter.grant_valid`, `grant_bank`, `grant_index`  `stage_valid[0]`, `stage_entry[0]`          24
`u_fault_reporter.squash`                                    `result_squash`                             2
`u_regs.replay_event`                                        `u_replay_arbiter.accept_west`              2
`u_park_unit.link_write_valid[0]`                            `link_write_tail[0]`                        1
===========================================================  ==========================================  =========

The check found no partner for the merged registers, and every register,
gate latch and macro pin whose next state reads one of them stayed unproved:
11,449 registers and 105 macro address pins in the final netlist. The four
registers that differ read merged registers (`a1_behind_check` reads
`head_stream_number`, `squash_event` reads `squash`) or hold one
(`link_write_tail`). The egress FIFO counters, which read `squash`, were
dropped as pairs and are listed under the same names on both sides. Taken
alone with the r13 script, the bank station and the park ingress pass the
check, merges included, so the limit shows only in the whole block. It was
not narrowed further.

The register map's address decode (`listed()` in `fre_axil_regs`) is read as
a ROM, and the memory pass took the held write address into the ROM's read
port. The flop it left holds whether the held address is a listed register,
has no name (`_168803_`) and no RTL partner, and `bresp[1]` behind it could
not be proved.

The clocks of 2,272 launch registers had no partner. These are exactly the
registers behind the 120 copies that the tree makes of the 16 launch gates,
while the 288 behind the gates themselves were matched. The gates' enable
reads `park_write_bank`, and the gate latches were among the unproved
registers. The same copies are matched in r16 once the enable is proved, so
the tree builder is left as it is.

The fix
-------

`flow/synth.tcl` marks every flop `keep` from the start of synthesis until
it is mapped, so equal registers stay apart, and it marks the flops of
mapped memories again. `synth -nordff` keeps flops out of memory ports.
Unused flops are still removed after the mark comes off. The synthesized
netlist gains 168 flops (25,112) and 291 cells (105,028), and every flop
carries an RTL register's name. The netlist is the same in two runs of
`make synth`.

The run took the new netlist through the floorplan, power grid, placement
and tree with the r13 options and two threads. Its tree database was
written as a netlist after the nets named like their buffers were renamed,
as `flow/finish.tcl` does.

=========================================  ====================  ====================
Figure                                     r13                   r16
=========================================  ====================  ====================
Flops, cells after synthesis               24,944, 104,737       25,112, 105,028
Scan-inserted cell area, die width         17,458 um2, 323.082   17,512 um2, 323.568
Setup WNS, func SS, placement              -170.5 ps             -181.9 ps
Hold buffers                               12,135                11,604
Setup WNS at SS after the tree and repair  -284.2 ps             -334.7 ps
Hold WNS after repair, SS and FF           +10.7, +6.5 ps        +10.7, +3.4 ps
=========================================  ====================  ====================

The worst setup paths after the tree run from the fault reporter's resume
register to its entry gates and from the park unit to the ingress gates, and
none starts or ends at a register that the change keeps apart. With one
placement of each netlist, the 50 ps cannot be told apart from placement
noise.

The `rtl` check, run alone with one core:

==============================  ===============  ===========  ===========  ========  ========
Netlist                         Registers        Clocks       Macro pins   Verdict   Runtime
                                unproved         unmatched    unproved
==============================  ===============  ===========  ===========  ========  ========
r13 final                       11,453 / 25,032  2,272        105          fail      75 min
r13 synthesized                 11,418 / 24,899  0            105          fail      36 min
r16 synthesized                 0                0            0            pass      7 min
r16 after the tree and repair   0                0            0            pass      15 min
==============================  ===============  ===========  ===========  ========  ========

The r13 final netlist was checked within the whole sign-off run. Four RTL
registers keep no partner in r16: `accept_stream` bits 5 and 6 of each
egress, on which nothing depends, since the order tracker takes stream
numbers modulo 32. After the tree, 24 points rest on the check's random
cycles rather than on a proof, bits 6:5 of the ingress stream numbers and of
`u_order_tracker.a1_stream`, which the same modulo holds at zero. `equiv`
passes on the tree database against the new netlist (5 min). With the
fault reporter of b424e80, the synthesized netlist of this change passes the
`rtl` check as well (7 min).

Not run: the global and detailed route and the final database of the new
netlist, so the check has not been seen on a final netlist of r16, and
`gatesim` and the bench on the new netlists.
