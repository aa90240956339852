# REGISTERS OF THE CHANGE
# The counters and their event flops are new. The APB bridge's response registers take the
# read multiplexer, which now returns the counters, and its address error.
set eco_added {u_regs.job_counter* u_regs.invalid_counter* u_regs.lookup_counter* u_regs.miss_counter*
  u_queue.job_event u_queue.invalid_event u_l2.lookup_event miss_event}
set eco_changed {u_bridge.response_data* u_bridge.response_error}

# PORT EVENTS
# An event flop taken at a port stands beside that port's register and shares its clock
# leaf, so the port's clock arrival stays as it was.
set eco_beside {miss_event u_l2.m_axi_arvalid u_queue.job_event u_queue.job_open}
