# Registers whose next state the band filter patch changes, and the new
# start-up count; every other register keeps its next-state function
*/u_filter/u_band/load_pending
*/u_filter/u_band/settle_count[*]
*/u_filter/u_band/startup_count[*]
