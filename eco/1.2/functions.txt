# Functions of the 1.1 layout that the spare gates read
# Each line names a function of layout nets, given in braces. The layout stage joins a spare's
# input to the nearest net that carries the function, or its inverse where the line's user asks.

# Reset of the clk domain, the port itself in scan mode
reset = ({scan_mode} & {rst_n}) | (~{scan_mode} & {u_rst_sync.q})
scan_enable = {scan_en}

# Settings write, as the settings registers see it behind their clock gate
address_low_zero = ~{u_ctl_regs.request_addr[1]} & ~{u_ctl_regs.request_addr[0]}
settings_load = reset & address_low_zero
settings_hold = reset & ~address_low_zero
write_data = {u_ctl_regs.request_wdata[8]}

# Register reads into the read-back register
address_high_zero = ~({u_ctl_regs.request_addr[15]} | {u_ctl_regs.request_addr[14]} | {u_ctl_regs.request_addr[13]} | {u_ctl_regs.request_addr[12]} | {u_ctl_regs.request_addr[11]} | {u_ctl_regs.request_addr[10]} | {u_ctl_regs.request_addr[9]} | {u_ctl_regs.request_addr[8]} | {u_ctl_regs.request_addr[7]} | {u_ctl_regs.request_addr[6]} | {u_ctl_regs.request_addr[5]} | {u_ctl_regs.request_addr[4]} | {u_ctl_regs.request_addr[3]})
control_select = address_high_zero & ~{u_ctl_regs.request_addr[2]} & address_low_zero
info_select = address_high_zero & {u_ctl_regs.request_addr[2]} & ~{u_ctl_regs.request_addr[1]} & {u_ctl_regs.request_addr[0]}
access_run = {u_ctl_regs.state[0]} & ~{u_ctl_regs.state[1]}
access_read = ~{u_ctl_regs.state[0]} & {u_ctl_regs.state[1]}
register_read = access_run & ~{u_ctl_regs.request_write}
read_hold = ~access_read & ~register_read
