# Registers of the cluster whose next state changes
# Each hart queue's entries and head hold the pre-decoded command. Of its
# fields (queue_entry_t), bit 63 is vector, 60 error, 56 reads_vs1,
# 55 reads_vs2, 53 reads_v0 and 52 writes_vd.
hart_issue[*].u_queue.fifo_entry[*].stored[63]$*
hart_issue[*].u_queue.fifo_entry[*].stored[60]$*
hart_issue[*].u_queue.fifo_entry[*].stored[56]$*
hart_issue[*].u_queue.fifo_entry[*].stored[55]$*
hart_issue[*].u_queue.fifo_entry[*].stored[53]$*
hart_issue[*].u_queue.fifo_entry[*].stored[52]$*
hart_issue[*].u_queue.head[63]$*
hart_issue[*].u_queue.head[60]$*
hart_issue[*].u_queue.head[56]$*
hart_issue[*].u_queue.head[55]$*
hart_issue[*].u_queue.head[53]$*
hart_issue[*].u_queue.head[52]$*
