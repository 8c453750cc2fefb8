.. ============================================================================
.. top_route_08.rst  Top route with the slices' edge tracks closed
.. ============================================================================

=====================================================
Run T13: the M3 edge tracks closed, from global route
=====================================================

1 Cause and change
==================

Sign-off SO22 of release run REL5 failed on one M2 spacing marker beside
slice 4's west edge. At every slice position the M3 track nearest each
vertical edge of the slice's obstruction lies 27 nm outside it, and an
M2-M3 via on that track puts its M2 pad 13 nm from the slice's M2
obstruction (run MK1, ``release_01.rst``, section 7).

Commit 647da24 closed those tracks in the top's global-route stage before
routing: an M3 routing obstruction over each M3 track whose centre lies
outside a slice's M3 obstruction and within one M3 pitch of its vertical
edge, over the obstruction's height. The change is now outside the build,
as ``flow/trials/top_edge_tracks.patch``, since no run has judged it to the
end.

2 Run
=====

``make top`` in the working checkout at 647da24, on REL5's slice and top
stages up to the tree (their stamps unchanged), so that the top ran again
from global route. Read from the stage logs and ``.time`` files.

===========================  ===========================  ====================
Figure                       T13 (647da24)                REL5 (b747650)
===========================  ===========================  ====================
M3 tracks closed             16                           0
Global route                 2,213 s, 4.3 GB              1,759 s
Setup after repair, SS       +15.4 ps                     +15.8 ps
Hold after repair            +9.6 ps                      +10.0 ps
Wire length                  787,626 um                   not read
Detailed route, markers by   13,949, 1,755, 974, 26, 2,   14,548, 1,647, 832,
pass                         2, 2, 0                      22, 2, 2, 0
Detailed route               5,118 s, 25.8 GB             3,933 s, 25.5 GB
Repair stage, hold at FF     -72.1 ps, 3,313 hold         -70.9 ps, 3,337 hold
before its last step         buffers                      buffers
Repair stage's route, first  17,206                       17,899
pass
===========================  ===========================  ====================

The obstructions sit at x = 35.820 to 35.856, 192.942 to 192.978, 206.892
to 206.928, 364.014 to 364.050, 377.964 to 378.000 and 535.086 to 535.122
um, from 2.029 to 171.113 um above each slice's lower edge.

3 What is open
==============

The repair stage's detailed route had ended its first pass at the last
reading of its log. The session ended during that route, and the machine
was replaced before the next one, so the
final markers, the final stage and the sign-off of this layout were not
seen. Whether closing the tracks removes the repair stage's marker is not
known. The global route and the first detailed route show no cost in
timing or markers against REL5.
