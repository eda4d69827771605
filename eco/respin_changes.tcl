# NOTATION
# A signal is one of:
#   net:NAME        a net of the base database
#   pin:PREFIX:PIN  the net on PIN of the one instance whose name begins with PREFIX
#   gate:NAME       the output of a gate of the same change (a flop's output is its QN)
#   high, low       the tie nets of the spare group that the gate is taken from
# A leading ! asks for the opposite polarity, taken from the buffers and
# inverters that already carry the signal. No inverter is added for it.
#
# Gate functions and the spare cells that can serve them are listed in the
# dry-run script; port_inv is an inverter cell proper, for a port's first gate. Pins are existing input pins moved from one net to another,
# checked against the net they hold in the base. A flop names the register
# that it is placed beside. A gate may also name a variable of the respin's
# sign-off configuration, whose value is the spare that the gate must take.
# Names with brackets are braced, so that the list keeps their backslashes.

# CHANGE A
# The slot is freed at its reads_done event. Every pin that reads east_done or
# east_done_slot, directly or through buffers and inverters, reads reads_done
# or reads_done_slot of the same polarity instead. These pins are the two
# next-state gates of free_pending, whose outputs also form slot_free.
dict set respin_changes a {
  title "slot freed at its reads_done event"
  swaps {
    {east_done reads_done}
    {east_done_slot reads_done_slot}
  }
  gates {}
  pins {}
}

# CHANGE B
# Sticky order_error in the core, set by held_unstarted and cleared by a
# served write of EVENTS with hwdata[1] set. hwdata[1] is held in an hclk
# spare flop beside held_data, loaded only when a host request starts.
# hwdata[1] is unread in the base, so its port has no buffer: a spare
# inverter cell (port_inv) and a second inverting gate stand for one, and
# their delay keeps the port's minimum input delay of 0 clear of the held
# flop's hold check. The sign-off names the held flop in a crossing, so it
# takes the spare that the configuration's held_flop names.
dict set respin_changes b {
  title "sticky ordering-error flag, EVENTS[1], ORed into the interrupt"
  swaps {}
  gates {
    {hwdata1_n          port_inv {net:hwdata\[1\]}}
    {hwdata1_buffered   inv   {gate:hwdata1_n}}
    {start_host_n       inv   {net:u_cdc/_083_}}
    {capture_low        nor2  {gate:start_host_n gate:hwdata1_buffered}}
    {held_clear_next    aoi21 {gate:start_host_n gate:held_clear_n gate:capture_low}}
    {held_clear_n       flop  {gate:held_clear_next} hclk {u_cdc/held_data$} held_flop}

    {events_address     nor2  {{pin:u_cdc/held_addr\[0\]$:QN} {pin:u_cdc/held_addr\[1\]$:QN}}}
    {write_served       nor2  {pin:u_cdc/held_write$:QN net:u_cdc/_089_}}
    {events_write_n     nand2 {gate:events_address gate:write_served}}
    {order_clear        nor2  {gate:events_write_n gate:held_clear_n}}
    {flag_kept_n        or2   {gate:order_error_n gate:order_clear}}
    {flag_next          aoi21 {!net:held_unstarted gate:flag_kept_n net:rst}}
    {order_error_n      flop  {gate:flag_next} clk {u_cdc/region_done$}}

    {irq_next           aoi21 {net:u_cdc/_087_ gate:order_error_n net:rst}}

    {status_address     nor2  {{!pin:u_cdc/held_addr\[0\]$:QN} {pin:u_cdc/held_addr\[1\]$:QN}}}
    {flag_unless_status nor2  {gate:order_error_n gate:status_address}}
    {events_bit1        ao22  {net:u_cdc/_066_ high net:u_cdc/_055_ gate:flag_unless_status}}
  }
  pins {
    {u_cdc/irq_core$ D net:u_cdc/_039_ gate:irq_next}
    {u_cdc/_157_ B net:u_cdc/_066_ gate:events_bit1}
  }
}
