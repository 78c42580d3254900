# Writes an activity file in which the macros are clocked only as needed,
# except the write clock of bank 3 word 1, which has an edge in every cycle.

proc line {pin rate high} {
  puts [format {set "::so::activity(%s)" {%s %s}} [string map {[ \\[ ] \\]} $pin] $rate $high]
}

line core_clk 1.6e+09 0.5
for {set bank 0} {$bank < 8} {incr bank} {
  for {set word 0} {$word < 3} {incr word} {
    set macro "g_bank\[$bank\].u_bank.g_word\[$word\].u_sram.u_macro"
    if {$bank == 3 && $word == 1} {
      line $macro.wclk 1.6e+09 0.5
    } else {
      line $macro.wclk 7.68e+08 0.24
    }
    line $macro.wen_in 2.4e+08 0.48
    line $macro.rclk 9.92e+08 0.31
    line $macro.ren_in 2.4e+08 0.66
  }
}
