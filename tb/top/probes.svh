// internal points of shelter_rim_top that the testbench watches or forces
`define PROBE_PROC_CLOCK dut.clk_proc
`define PROBE_TICK dut.tick
`define PROBE_TICK_INFO dut.tick_info
`define PROBE_RESET_PROC dut.proc_reset
`define PROBE_RESET_MEM dut.mem_reset
`define PROBE_RESET_TX dut.tx_reset
`define PROBE_RESET_RX dut.rx_reset
`define PROBE_RESET_ADC_LEFT dut.adc_left_reset
`define PROBE_RESET_ADC_RIGHT dut.adc_right_reset
`define PROBE_FORCE_PLL_A force dut.u_clock_plan.pll_a.locked = 1'b0
`define PROBE_RELEASE_PLL_A release dut.u_clock_plan.pll_a.locked
`define PROBE_FORCE_PLL_B force dut.u_clock_plan.pll_b.locked = 1'b0
`define PROBE_RELEASE_PLL_B release dut.u_clock_plan.pll_b.locked
`define PROBE_REGISTER_WRITE dut.u_registers.write_strobe
`define PROBE_REGISTER_ADDRESS dut.u_registers.write_address
`define PROBE_REGISTER_DATA dut.u_registers.write_data
`define PROBE_MEM_CLOCK dut.clk_mem
`define PROBE_PACKET_MOVE (dut.packet_write && dut.packet_ready)
`define PROBE_FORCE_MEM_RESET force dut.u_mem_reset.async_reset = 1'b1
`define PROBE_RELEASE_MEM_RESET release dut.u_mem_reset.async_reset
`define PROBE_FLASH_CLOCK dut.u_registers.flash.clock_pin.MCLK
`define PROBE_FLASH_RESET dut.u_registers.flash.reset
`define PROBE_FLASH_BUSY dut.u_registers.flash.busy
`define PROBE_FLASH_CONTROL dut.u_registers.flash_control
`define PROBE_FLASH_DATA dut.u_registers.flash_data
`define PROBE_ENGINE_TICK(channel) dut.g_channel[channel].local_tick
`define PROBE_FFT_BUSY(unit) dut.g_unit[unit].u_fft.busy
`define PROBE_FFT_COUNT(unit) dut.g_unit[unit].u_fft.count
`define PROBE_FFT_OVERRUN(unit) dut.g_unit[unit].u_fft.overrun
