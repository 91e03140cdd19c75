set reset_sync_instances {u_reset_sync}
set sync_cell_instances {u_sync}
