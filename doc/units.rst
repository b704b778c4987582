======================
Thurso-RBU unit signals
======================

The signals between the units of the top, all on ``clk`` unless stated.
Names are those of the RTL ports. Pulses are high for one cycle.

Tracker and copy engine
=======================

============================ ========== ====== ===========================================
Signal                       From       Width  Meaning
============================ ========== ====== ===========================================
copy_start_valid             tracker    1      a claimed slot waits for the copy engine
copy_start_ready             copy       1      the engine takes it at this edge
copy_start_slot              tracker    5      slot, also the AXI ID
copy_start_source            tracker    33     source word index in the heap (the key)
copy_start_destination       tracker    33     destination word index in the heap
copy_start_size              tracker    10     size in words, 1 to 512
copy_done_valid              copy       1      pulse: every B of the slot has arrived
copy_done_slot               copy       5
copy_done_error              copy       1      some R or B response was not OKAY
heap_base                    regs       12     address bits 47:36
============================ ========== ====== ===========================================

The tracker offers slots in claim order. The copy engine reports to the
registers on its own:

============================ ========== ====== ===========================================
copy_error_valid             copy       1      pulse: a burst got a response that is not OKAY
copy_error_address           copy       48     the burst's first line address
copy_error_response          copy       2
copy_error_write             copy       1      1 for a B response, 0 for R
============================ ========== ====== ===========================================

Registers and the rest
======================

============================ ========== ====== ===========================================
enable                       regs       1      CTRL.enable
good_color                   regs       4      CTRL bits 7:4
heap_base                    regs       12
bitmap_write                 regs       1      pulse: write bitmap_row to all four bitmaps
bitmap_row                   regs       8
bitmap_data                  regs       128
table_request_valid          regs       1      an AHB table access waits for its bank
table_request_ready          top        1      the bank took it at this edge
table_request_bank           regs       2
table_request_row            regs       8
table_request_entry          regs       1
table_request_read           regs       1      1 read, 0 write
table_request_expected       regs       2      expected state of a write
table_request_data           regs       64     the new entry of a write
table_done_valid             top        1      pulse: the access has decided
table_done_refused           top        1
table_done_data              top        64     the entry as read (before a write)
window_commit                regs       4      pulse per bank
window_base                  regs       33
window_limit                 regs       33
window_pointer               banks      4x33   each bank's pointer
claim_count                  banks      4      pulse per bank: an entry was claimed
copy_published               tracker    1      pulse: a slot published
copy_reverted                tracker    1      pulse: a slot reverted after an error
active_copies                tracker    5      slots not free
============================ ========== ====== ===========================================

``rbu_regs`` counts accepted requests and responses by status from the core
ports' own signals.

AHB handshake
=============

Between ``rbu_ahb`` (hclk) and ``rbu_regs`` (clk). Level signals, four-phase.

============================ ========== ====== ===========================================
access_request               ahb        1      hclk level, synchronized into clk
access_write                 ahb        1      held stable while access_request is high
access_address               ahb        10     word offset (haddr bits 11:2)
access_write_data            ahb        32
access_acknowledge           regs       1      clk level, synchronized into hclk
access_read_data             regs       32     held stable while access_acknowledge is high
access_error                 regs       1      unmapped offset; held with the acknowledge
clk_reset_seen               top        1      the clk domain's reset, synchronized into hclk
============================ ========== ====== ===========================================

The data flops on both sides (address, write flag, write data, read data,
error) have no reset.
