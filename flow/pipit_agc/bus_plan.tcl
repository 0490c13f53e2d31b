# stations of the long buses
# Each station is a column of flops, two in every other row from its centre outwards. Its anchor is the edge
# that the column stands against: the partition's west or east halo, or the core's east edge at the pins.
# instance        anchor          centre y (um)
set bus_stations {
  u_dout_west     partition_west  82.0
  u_class_west    partition_west  128.0
  u_reset_west    partition_west  36.0
  u_config_east   partition_east  30.0
  u_events_east   partition_east  14.0
  u_reset_east    partition_east  46.0
  u_dout_east     core_east       70.0
  u_ring/u_exit   core_east       10.0
  u_core_reset    core_east       111.0
}

# Registers that launch a bus across the partition and are fed from their own band stand in a column like a
# station. Left free, the placer pulls them to the station at the far end, and their inputs then cross the
# partition as well (run agc-r4 moved 28 of 32 count flops east). With one register held, the feed's event
# registers went east instead, so they are held too.
# register                  anchor          centre y (um)
set bus_sources {
  u_detect/complete_count   partition_west  14.0
  u_feed/feed_abandon       partition_west  20.0
  u_feed/feed_abandon_tag   partition_west  20.0
  u_feed/feed_symbol_start  partition_west  20.0
  u_feed/feed_symbol_tag    partition_west  20.0
}

# buses longer than a quarter of the long side (82.5 um)
# A group is an instance, which holds the cells below it, or a port pattern. Bits count the distinct source
# signals of the from groups that reach the far end. A bus across the partition runs over it on M6 and M7; a bus
# within one band keeps to M4 and M5 and never crosses it.
# bus               from                             to                                 bits  layers  cycles  clock
set bus_routes {
  samples_out       u_dout_west                      u_dout_east                        257   M6-M7   1       clk
  configuration     u_ring                           u_config_east                      26    M6-M7   1       clk
  symbol_events     {u_feed u_detect}                u_events_east                      42    M6-M7   1       clk
  classification    {u_classify u_exponent u_power u_reset_east}
                                                     u_class_west                       12    M6-M7   1       clk
  core_reset        u_core_reset                     u_reset_east                       1     M6-M7   1       clk
  core_reset_direct u_core_reset                     {u_reset_west u_detect u_fft u_dout_west u_dout_east
                                                      u_events_east u_exponent exp_valid exp_last}
                                                                                        1     M6-M7   1       clk
  reset_input       rst_n                            u_core_reset                       1     M6-M7   1       clk
  ring              u_ring                           u_ring/u_exit                      33    M6-M7   1       ring_clk
  ring_reset        u_ring_reset                     u_ring/u_exit                      1     M6-M7   1       ring_clk
  ring_entry        {ring_in_valid ring_in_data*}    u_ring                             33    M4-M5   1       ring_clk
  beat              u_detect                         u_comp                             297   M4-M5   1       clk
  feed_input        u_comp                           u_feed                             265   M4-M5   1       clk
  status            {u_detect u_class_west}          u_ring                             61    M4-M5   1       clk
  events_east       u_events_east                    {u_power u_exponent}               42    M4-M5   1       clk
  configuration_east u_config_east                   {u_power u_classify u_exponent}    26    M4-M5   1       clk
  core_reset_east   u_reset_east                     {u_power u_classify u_exponent}    1     M4-M5   1       clk
  group_sums        u_power                          u_classify                         67    M4-M5   1       clk
  exponent_table    u_classify                       u_exponent                         19    M4-M5   1       clk
}
