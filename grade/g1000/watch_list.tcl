# ==============================================================================
# watch_list.tcl : paths watched at each placement of the grade
# ==============================================================================

# Label, start points and end points, read by scripts/watch_list.tcl
"wb_ready to the queue's count"
  {get_ports wb_ready}
  {register_pins {u_queue.reserved* u_queue.space* u_queue.empty*} D}
"acknowledgment total to issue_ok"
  {register_pins u_ack.total* CLK}
  {register_pins u_ack.issue_ok* D}
"race check into the bitmap"
  {register_pins u_scanner.* CLK}
  {register_pins u_bitmap.* D *summary*}
"race check into the summary"
  {register_pins u_scanner.* CLK}
  {register_pins u_bitmap.*summary* D}
"mask zero test into the queue's clock gates"
  {register_pins u_select.* CLK}
  {get_pins -of_objects [get_cells u_queue.g_entry*.*u_icg] -filter "lib_pin_name == ENA"}
"mask select from the SRAM outputs"
  {get_pins -of_objects [get_cells g_bank*.u_sram*] -filter "direction == output"}
  {register_pins u_select.* D}
"through bus, south stage to north stage"
  {register_pins u_xbar_south.* CLK}
  {register_pins u_xbar_north.* D}
"through bus, inputs to the south stage"
  {get_ports xbar_in_*}
  {register_pins u_xbar_south.* D}
"through bus, north stage to the outputs"
  {register_pins u_xbar_north.* CLK}
  {get_ports xbar_out_*}
