Pins and banks
--------------

The hub uses 104 port bits on 128 package pins of the LFE5U-85F in CABGA554.
Every pin, bank, pair and special function below comes from the Trellis I/O
database of this device and package. ``flow/pinplan.py`` checks the LPF
against that database and fails on a wrong bank, a complement pin used as the
true pin of a pair, a missing PCLK or PLL input function, a pin used twice or
a bank with two I/O voltages.

Bank plan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7
     - left, upper
     - 2.5 V
     - sensor links of cameras 0 and 1
   * - 6
     - left, lower
     - 2.5 V
     - sensor links of cameras 2 and 3
   * - 3
     - right, lower
     - 2.5 V
     - twelve output pairs, 49.5 MHz oscillator
   * - 2
     - right, upper
     - 3.3 V
     - host SPI, interrupt, hub reset, reload, sensor triggers, resets and I2C, 50 MHz oscillator
   * - 0
     - top, left
     - 1.8 V
     - HyperRAM 0 and 1
   * - 1
     - top, right
     - 1.8 V
     - HyperRAM 2
   * - 4
     - bottom, right
     - 1.8 V
     - HyperRAM 3 (13 of the bank's 14 pins)
   * - 8
     - bottom, left
     - 3.3 V
     - configuration flash

We place the true pin of each LVDS pair in the LPF, and the complement pin
follows it. The four sensor clocks enter on the PCLK pins of the left banks
and each drives its own primary clock. The outputs use only A/B pairs, because
only those have true LVDS drivers. The HyperRAM clock and its complement sit
on the two pins of one pair, with CK on the true pin.

Port assignment
~~~~~~~~~~~~~~~

Pins of a bus are listed from bit 0 upwards, and the index of a per-camera bus
is the camera number.

.. list-table::
   :header-rows: 1

   * - Port
     - Bank
     - Pins
     - Complement pins
     - I/O type
   * - osc50_clock
     - 2
     - C25 (URC_GPLL0T_IN)
     -
     - LVCMOS33
   * - osc49_clock
     - 3
     - W25 (LRC_GPLL0T_IN)
     -
     - LVCMOS25
   * - cam_clock[3:0]
     - 7, 7, 6, 6
     - K4 (PCLKT7_1), N6 (PCLKT7_0), H3 (PCLKT6_1), H2 (PCLKT6_0)
     - L4, N5, J3, H1
     - LVDS, 100 ohm on die
   * - cam_data0[3:0]
     - 7, 7, 6, 6
     - K5, J6, K2, L2
     - J4, K6, J1, M1
     - LVDS, 100 ohm on die
   * - cam_data1[3:0]
     - 7, 7, 6, 6
     - M6, H4, K3, K1
     - M4, L5, L3, L1
     - LVDS, 100 ohm on die
   * - out_clock[3:0]
     - 3
     - H24, N26, V23, P25
     - J24, N25, U22, P26
     - LVDS
   * - out_data0[3:0]
     - 3
     - K25, P23, W23, V26
     - J26, P22, V21, U25
     - LVDS
   * - out_data1[3:0]
     - 3
     - L25, R23, T24, V24
     - M26, T22, U24, W26
     - LVDS
   * - ram_ck[3:0]
     - 0, 0, 1, 4
     - A2, E8, E13, AA22
     -
     - LVCMOS18
   * - ram_ck_n[3:0]
     - 0, 0, 1, 4
     - A3, D8, E14, AA23
     -
     - LVCMOS18
   * - ram_cs_n[3:0]
     - 0, 0, 1, 4
     - B4, D9, D13, AB24
     -
     - LVCMOS18
   * - ram_reset_n[3:0]
     - 0, 0, 1, 4
     - A4, C9, D14, AA24
     -
     - LVCMOS18
   * - ram_rwds[3:0]
     - 0, 0, 1, 4
     - D5, E10, C13, AB25
     -
     - LVCMOS18
   * - ram_dq[7:0]
     - 0
     - C5, E6, D6, C6, B6, A5, A6, A8
     -
     - LVCMOS18
   * - ram_dq[15:8]
     - 0
     - D10, C10, B10, A10, A11, C11, B11, E11
     -
     - LVCMOS18
   * - ram_dq[23:16]
     - 1
     - C14, B13, B14, A14, A15, D16, E16, B16
     -
     - LVCMOS18
   * - ram_dq[31:24]
     - 4
     - AA25, AE25, AD25, AF25, AE26, AD26, AC26, AB26
     -
     - LVCMOS18
   * - hub_reset_n
     - 2
     - C23
     -
     - LVCMOS33, pull-up
   * - spi_sck, spi_cs_n, spi_mosi, spi_miso
     - 2
     - D23, D24, B26, B24
     -
     - LVCMOS33
   * - irq
     - 2
     - C24
     -
     - LVCMOS33
   * - reload_n
     - 2
     - F22
     -
     - LVCMOS33
   * - cam_trigger[3:0]
     - 2
     - D25, F25, J21, K22
     -
     - LVCMOS33
   * - cam_reset_n[3:0]
     - 2
     - E26, F26, K21, J23
     -
     - LVCMOS33
   * - cam_scl[3:0]
     - 2
     - E24, E23, H23, M21
     -
     - LVCMOS33, open drain
   * - cam_sda[3:0]
     - 2
     - D26, F24, L22, M23
     -
     - LVCMOS33, open drain
   * - flash_cs_n
     - 8
     - AA2 (CSSPIN)
     -
     - LVCMOS33
   * - flash_mosi
     - 8
     - AE2 (MOSI)
     -
     - LVCMOS33
   * - flash_miso
     - 8
     - AD2 (MISO)
     -
     - LVCMOS33

The flash clock has no port. It leaves on the dedicated configuration clock
pin through the USRMCLK primitive.

Notes for the board
~~~~~~~~~~~~~~~~~~~

* The sensor inputs use the on-die 100 ohm differential termination
  (DIFFRESISTOR), so the board must not fit its own.
* The I2C lines have only the weak internal pull-ups. The board must fit
  pull-up resistors sized for 400 kHz.
* Bank 2 has eight unused pins, among them the PCLK pins K23, L23, N21 and N22.
  Bank 3 has the complement of the 49.5 MHz oscillator pin (W24) and the C/D
  pins of its other groups free.
