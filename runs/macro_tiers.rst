Macro tiers
===========

The first floorplan of the full design stopped while it placed the receive
header queues::

  [ERROR MPL-0041] Couldn't place u_receive.u_queue.g_hdr\[0\].g_macro\[1\].u_sram.u_macro.
  Found overlap with other macros: u_receive.u_queue.g_hdr\[0\].g_macro\[0\].u_sram.u_macro.

The script stacked the two tiers of a column edge to edge. The macro placer
moves each macro up onto the next M4 track, so the lower macro rose into the
one above it by 16 nm. The column order was also wrong for the data flow: it
stacked the two halves of one 128-bit word in one column, while they share
one address and belong side by side across the pin channel.

The fix leaves a gap of 0.48 um (ten M4 tracks) between tiers, and keeps the
upper tier two tracks below the core's top edge. Macros of one word, which
are consecutive in name order, now stand in the same tier on the two sides of
a 6 um channel, so each class of the header queue (two fakeregfile_64x64),
each half of the data queue (two fakeregfile_128x64) and each pair of
transmit queue banks shares its address and register logic in that channel.

==================  ==================  ===========================
group               before              after
==================  ==================  ===========================
receive headers     stopped, overlap    3 columns, 2 tiers
receive data        not reached         2 columns, 2 tiers
transmit queue      not reached         2 columns, 2 tiers
seq maps            not reached         1 column, 2 tiers
replay banks        not reached         8 columns, 1 tier
==================  ==================  ===========================

The floorplan check (``make check-floorplan``) now holds every macro to its
tier count, to the north edge and to a mirrored partner across the channel.
