Trial synthesis at MAX_STARTS 1, 2 and 3
========================================

The design was synthesized three times at the slow corner with every module
kept apart (``make units MAX_STARTS=N``), so that each unit's cells can be
counted. The counts include the unit's own registers and clock gates and
leave out the modules below it. A flat synthesis merges logic across the
borders and came to 163,800 cells at MAX_STARTS 2.

====================  ========  ========  ========  ===========
module                MS 1      MS 2      MS 3      planned
====================  ========  ========  ========  ===========
dll_rx_store          29,180    30,662    37,988    11,000
dll_tx_packer         25,596    24,579    24,668    (framer)
dll_rx_egress         21,804    22,309    21,259    4,000
dll_lcrc (all five)   17,585    21,020    24,527    22,000
dll_rx_queue          16,019    17,635    19,978    2,000
dll_rx_deframer        9,820    12,648    15,057    4,000
dll_tx_np_park         9,380     9,382     9,355    (framer)
dll_tx_framer          8,878     8,858     8,957    9,000
dll_replay_write       6,647     6,703     6,657    (replay)
dll_replay_read        5,655     5,557     5,565    (replay)
dll_tx_queue           3,555     3,550     3,549    2,000
dll_credit             2,591     2,608     2,579    2,500
dll_replay_store       1,312     1,312     1,312    (replay)
dll_config             1,232     1,226     1,213    2,000
dll_rx_lanes           1,150     1,150     1,150    700
dll_tx_lanes           1,149     1,119     1,147    600
dll_rx_dllp              456       678       864    1,500
dll_tx_ingress           627       629       629    1,500
dll_rx_seq               384       482       646    800
whole block          165,060   174,163   189,140    about 70,000
====================  ========  ========  ========  ===========

MAX_STARTS moves the receive side most: the store, the deframer and the
receive LCRC engines grow by about 3,000 cells for each start. Transmit does
not depend on it, since its LCRC follows the fabric's two segments per beat.

The block is two and a half times the planned size. The specification's
ceiling is 100,000 cells, and sign-off allows a synthesized netlist of 1.5
times that (150,000 logic cells), so the size check will fail at MAX_STARTS
2 until the receive store, the packer, the receive egress and the receive
queue shrink. Most of their cells are registers and multiplexers of 128-bit
and 256-bit words. The specification's ceiling was later raised to 330,000
cells, which the synthesis of the final RTL (169,673 cells) meets.

The core follows from the MAX_STARTS 2 synthesis: 25,300 um2 of cells after
the scan swap, 9,644 um2 of macros and about 11,300 taps give 551.6 um by
122.6 um (454 rows) at 52.2% starting utilization, against the planned
414 um by 92 um. The macro rows still fit: the replay banks leave 80 um and
the register file stacks about 55 um below them for the lclk datapaths.
