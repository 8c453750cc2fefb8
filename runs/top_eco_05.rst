.. ============================================================================
.. top_eco_05.rst  Causes of the late change's slack misses on REL5's top
.. ============================================================================

=====================================================================
Late change E8: causes of the slack misses, and the scoped route (E9)
=====================================================================

1 Misses
========

Sign-off SO23 (lock, frozen, slack and clocks alone) on run E8, the late
change made by commit 4beb854 on the base top of release run REL5, failed
on slack (``runs.rst``):

- setup -24.7 ps at SS, ``ingress_data[102]`` into the dealer's
  ``bus_data[102]_reg`` (3 endpoints);
- hold -1.3 ps at FF in func, ``ingress_tag[7]`` into ``bus_tag[7]_reg``;
- hold -5.0 ps at FF in shift, ``scan_in[26]`` into slice 6's
  ``scan_in[2]``.

The late change's session read +16.5 ps on the port paths after repair
and -14.1 ps setup and -1.5 ps hold by its own extraction after routing.

2 Runs
======

D1, timing probes, each an OpenROAD session (4 threads) that reads one
corner's libraries, a database, our own extracted SPEF and one mode's SDC
with the clocks propagated, as sign-off loads one corner a session. The
probe script was not committed; its figures are cross-checked by SO23
itself (same slacks) and by FTE8 below.

==================================  =========================================
Session                             Result
==================================  =========================================
E8, func, SS, setup                 -24.7 ps at ``bus_data[102]_reg``, -2.4 ps
                                    at ``gen_node[0].u_merge/out_header[3]``,
                                    -2.1 ps at the dealer's ``ready_reg``:
                                    SO23's figures. Mean core_clk arrival
                                    921.6 ps; the reference register
                                    (``gen_node[0].u_merge/...high_entry[56]``)
                                    921.6 ps midway between early and late
E8, func, FF, hold                  -1.3 ps at ``bus_tag[7]_reg/D``, -0.1 ps
                                    at ``bus_tag[12]_reg/SI``, 0.0 ps at
                                    ``bus_tag[7]_reg/SI``
E8, shift, FF, hold                 -5.0 ps at slice 6's ``scan_in[2]``, the
                                    slice's clock pin at 355.2 ps
REL5 base, shift, FF, hold          +2.0 ps worst; ``scan_in[26]`` into slice
                                    6 +4.0 ps, the slice's clock pin at
                                    345.4 ps
REL5 base, func, FF, hold           +2.0 ps worst, at ``bus_tag[12]_reg/SI``,
                                    its clock at 538.4 ps (541.7 ps on E8)
REL5 base at the late budgets,      -69.8 ps worst (the base before the late
func, SS, setup                     change); reference register at 918.9 ps
==================================  =========================================

FTE8, ``make -k flat-timing-eco`` on E8 in REL5's clone (slices
flattened, one mode and corner a session): func SS setup -8.4 ps at the
same ``bus_data[102]_reg``, func FF hold -0.1 ps, shift SS pass, shift FF
hold -0.1 ps. Fail. Flat timing counts the slices' registers in the mean
arrival, so its reference register and port slacks differ from the
sign-off's, which times each slice from its view.

3 Causes
========

- Setup. E8 took the wires off every signal net and routed all of them
  again, but its repair read the base's extracted parasitics on the port
  paths. The new routes of the two long nets on the ``ingress_data[102]``
  path carry more capacitance than the base's: ``net36`` 10.1 to 13.0 fF
  and ``u_ingress_dealer/net5569`` 14.0 to 18.6 fF (total net capacitance
  in the two SPEF files), so the BUFx2 hold buffer ``hold5569`` takes
  118.8 ps with a 159.7 ps edge at SS.
- Reference register. The 980.1 ps in SO23's setup report is the
  reference register's late clock arrival, which carries the 5% late
  derate; ``at_mean_arrival`` ranks registers midway between early and
  late. Midway, sign-off's reference arrives at 921.6 ps at SS, and the
  late change's session took one at 912.3 ps, of which its margin
  counted 6.6 ps (nearest its own SS mean, 918.9 ps). At FF the session
  counted no gap in its hold margin.
- Hold outside the repair scope. With every signal net routed again, the
  clock nets kept their wires but not their neighbours: at FF slice 6's
  clock pin arrived 9.8 ps later and ``bus_tag[12]_reg`` 3.3 ps later than
  on the base, though the clock trees are equal (EC8). The scan input of
  slice 6 went from +4.0 to -5.0 ps and the SI pins of the dealer from
  +2.0 to -0.1 ps, endpoints that the late change's repair leaves out.

4 Change (commit 7dd5edd)
=========================

- Only the nets of the repair scope (the signal nets that touch a cell on
  a path of the ports whose budgets or pins change, and are not held) lose
  their wires and route guides, after the egress pins have moved. The
  global router routes them afresh, so that the resizer still builds on
  routes of the router's own (the RSZ-0074 stop of E8a), and every other
  net keeps its wires and its extracted parasitics.
- Repair reads global-route parasitics on the scope's nets and the base's
  extracted parasitics on all others.
- Hold repair keeps the reference register's gap at FF as margin, as
  setup repair keeps the gap at SS.

5 Run E9p (probe, not routed)
=============================

The session of commit 7dd5edd up to the end of repair, on REL5's base,
with the database written there and the session ended (a copy of the
script with one ``exit`` added; 4 threads). Read from its log:

- 2,072 nets of the repair scope lost their wires; 1,456 cells on the
  port paths, 37,716 nets held; 1,903 of the scope's nets were dropped
  from the base's SPEF.
- Reference register of core_clk: at SS 912.3 ps here against 918.9 ps
  nearest the SS mean alone; at FF 490.0 ps against 491.5 ps. Margins:
  setup 16.5 ps, hold 11.6 ps.
- After repair: port paths setup +18.1 ps at SS, hold +11.6 ps at FF; every
  endpoint setup +6.5 ps, hold +2.4 ps at FF and +11.8 ps at SS (the base's
  own worst endpoints). Changes: 3 stem hold buffers removed, 19 cells
  resized (13 by flavour), 1 buffer and 5 hold buffers inserted.

Not run: the route, the extraction and sign-off of commit 7dd5edd. The
detailed route needs about 25 GB, which the base top's rebuild T13 held
on that machine for the rest of the session (``top_route_08.rst``); the
machine was replaced before the next session, and E9p's database with it.
