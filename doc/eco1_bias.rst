Product rounding and low-level bias
===================================

Each product lane forms the exact 33-bit sum of two 16 x 16 products and cuts it to 24
bits by keeping bits 31..8. The base revision truncates there, so every product is
rounded towards minus infinity. The ECO 1 revision rounds the same bits half to even
instead, and keeps the clamp of +2^31. This page states the rule and gives the mean
error of both cuts at low input levels, as the reference model computes it.

Rounding rule
-------------

The kept value is bits 31..8 of the sum. It is incremented when bits 7..0 exceed 0x80,
or when they equal 0x80 (an exact half) and bit 8 is one, so that a tie goes to the
even kept value. A result above 2^23-1 is clamped to 2^23-1. The only sum for which
this happens is +2^31 (all four operand halves at -32768 in a real part or a power),
which the base revision clamps in the same way. The same rule applies to the real and
the imaginary sum of every lane.

.. list-table:: Examples
   :header-rows: 1
   :widths: 30 20 20 30

   * - Sum
     - Truncated
     - Half-even
     - Note
   * - 128
     - 0
     - 0
     - tie, kept value even
   * - 384
     - 1
     - 2
     - tie, kept value odd
   * - -128
     - -1
     - 0
     - tie, kept value odd
   * - -384
     - -2
     - -2
     - tie, kept value even
   * - 129 and -127
     - 0 and -1
     - 1 and 0
     - just above a half
   * - 127 and -129
     - 0 and -1
     - 0 and -1
     - just below a half
   * - +2^31
     - 2^23-1
     - 2^23-1
     - clamp

A power is a sum of two squares, so it is never 7 modulo 8 and never lies just below
a half (its remainder is never 127). It is a tie only as 128 times an odd sum of two
squares, which is 1 modulo 4, so the kept value of a tied power is always even and
half-even rounds it down.

Bias figures
------------

``python3 model/bias.py`` draws, for each input level, 100,000 pairs of channels
whose I and Q are independent Gaussian values with the level as RMS, rounded to
integers (seed 2024). Each pair gives one power (of the first channel) and two cross
parts (the real and imaginary sums of conj(a) b). The error of a cut is the cut
value minus the exact sum divided by 256, in LSB of the 24-bit product, and the table
gives its mean. The largest standard error of any mean in the table is 0.0011 LSB.

.. list-table:: Mean error of the cut, LSB of the 24-bit product
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Level (input LSB RMS)
     - Mean power
     - Power, truncated
     - Power, half-even
     - Cross, truncated
     - Cross, half-even
   * - 0.5
     - 0.0025
     - -0.0025
     - -0.0025
     - -0.0926
     - 0.0000
   * - 1
     - 0.0084
     - -0.0084
     - -0.0084
     - -0.2910
     - 0.0000
   * - 2
     - 0.0318
     - -0.0318
     - -0.0318
     - -0.4213
     - +0.0001
   * - 4
     - 0.1258
     - -0.1255
     - -0.1073
     - -0.4739
     - -0.0002
   * - 8
     - 0.4993
     - -0.3393
     - -0.0751
     - -0.4909
     - -0.0002
   * - 16
     - 1.9966
     - -0.4518
     - -0.0175
     - -0.4967
     - +0.0007
   * - 32
     - 8.0364
     - -0.4795
     - +0.0025
     - -0.4976
     - 0.0000
   * - 64
     - 32.0168
     - -0.4858
     - +0.0088
     - -0.4976
     - +0.0016
   * - 1024
     - 8151.3843
     - -0.4830
     - +0.0071
     - -0.4974
     - -0.0005

The script also computes the limit at high levels exactly, with the operands' low
nine bits uniform, since they alone decide the error. A power then has a mean error
of -31/64 LSB truncated and +1/128 LSB half-even, and a cross part -0.4971 LSB
truncated and zero half-even. The figures at levels 64 and 1024 agree with these
within three standard errors.

Truncation biases the cross terms by -0.42 LSB at a level of 2 LSB and by almost
-0.5 LSB from 4 LSB up, while half-even leaves no bias that the samples resolve. Up to
a level of 4 LSB nearly every power is below 129, which half-even sets to zero as
truncation does below 256, so both cuts lose nearly the whole power. At 8 LSB
truncation loses 68% of the mean power and half-even 15%, and at 16 LSB 23% and 0.9%.
The sums of an average add N such errors, so averaging does not reduce the relative
bias of a power or of a weak cross spectrum.

These are model figures from the script alone. No RTL, netlist or silicon
measurement stands behind them.
