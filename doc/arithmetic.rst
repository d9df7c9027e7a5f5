Arithmetic
==========

Every operation below is on two's complement integers. ``>>>`` is an arithmetic
right shift. ``sat16(v)`` limits v to -32768 and 32767. Bias rounding by s bits
is ``(v + 2**(s-1)) >>> s``.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample I and Q
     - 16-bit signed integer
   * - canceller tap I and Q
     - 8-bit signed, value / 128
   * - gain table entry I and Q
     - 16-bit signed, value / 16384 (unity is 0x4000)
   * - loop gain g
     - 16-bit signed I and Q, value / 16384
   * - envelope index
     - 7-bit unsigned, 0 to 127

Crosstalk canceller
-------------------

Each antenna a keeps the last XTALK_TAPS samples that it received, h[a][0] the
latest, all 0 after reset. Every beat updates the history of the antenna that it carries, whether
it is later discarded or not. For a beat of antenna a with sample x, accepted in
cycle t, the neighbour values are taken from the histories as they stand after
the beat of cycle t+1 (if any) has been applied. For each existing neighbour b
(a-1 and a+1, where 0 <= b <= 3) and each tap k < XTALK_TAPS, with c the tap of
antenna a on the side of b:

.. code-block:: text

   accI = 128*xI - sum(cI*h[b][k].I - cQ*h[b][k].Q)
   accQ = 128*xQ - sum(cI*h[b][k].Q + cQ*h[b][k].I)
   yI = sat16((accI + 64) >>> 7)
   yQ = sat16((accQ + 64) >>> 7)

In a whole instant, h[a-1][0] and h[a+1][0] are the neighbours' samples of the
same instant.

Envelope index
--------------

The index of a sample y comes from a CORDIC in vectoring mode with an 18-bit
working width.

.. code-block:: text

   X = |yI|, Y = |yQ|                       pre-rotation to the first quadrant
   for i in 0..9:                           two micro-rotations per stage
       if Y >= 0: X, Y = X + (Y >>> i), Y - (X >>> i)
       else:      X, Y = X - (Y >>> i), Y + (X >>> i)
   R = (X + 2) >>> 2                        bias rounding to 16 bits
   idx = min(127, (R * 622) >>> 16)         gain 622/1024 ~ 1/1.64676, saturated

The result is ``floor(|y| / 256)`` to within one step, limited to 127.

Gain stage and output
---------------------

Each antenna keeps its previous sample x1 and that sample's index idx1, both 0
after reset. With G0 = T0[idx] and G1 = T1[idx1] read from the active half of the
antenna's two tables, or G0 = (16384, 0) and G1 = (0, 0) when CONFIG.BYPASS is 1
or the antenna's TABLE_VALID is 0:

.. code-block:: text

   zI = xI*G0I - xQ*G0Q + x1I*G1I - x1Q*G1Q
   zQ = xI*G0Q + xQ*G0I + x1I*G1Q + x1Q*G1I
   oI = sat16((zI + 8192) >>> 14)
   oQ = sat16((zQ + 8192) >>> 14)

Every beat updates x1 and idx1 of its antenna, whether it is discarded or not.

Learning pass
-------------

The captures hold x(0) to x(511), the reference samples (canceller outputs) of
the antenna, and o(0) to o(511), the observation samples. With g from LOOP_GAIN
and a pair offset d:

.. code-block:: text

   pI = (gI*oI - gQ*oQ + 8192) >>> 14       o = o(k+d)
   pQ = (gI*oQ + gQ*oI + 8192) >>> 14
   eI = sat16(xI - pI)                      x = x(k)
   eQ = sat16(xQ - pQ)
   E(d) = sum over k = 1..510 of eI*eI + eQ*eQ

The pass uses the offset d in {-1, 0, +1} with the least E(d). On a tie, 0 wins
over -1, and -1 over +1. Then, for k = 1 to 510 in order, with e from that
offset and s = MU_SHIFT:

.. code-block:: text

   uI = eI*x(k).I + eQ*x(k).Q               e times conj(x(k))
   uQ = eQ*x(k).I - eI*x(k).Q
   T0[idx(k)] = sat16(T0[idx(k)] + ((u + 2**(s-1)) >>> s))      each of I and Q
   uI = eI*x(k-1).I + eQ*x(k-1).Q           e times conj(x(k-1))
   uQ = eQ*x(k-1).I - eI*x(k-1).Q
   T1[idx(k-1)] = sat16(T1[idx(k-1)] + ((u + 2**(s-1)) >>> s))

For s = 0 the update is u itself. idx(k) is the envelope index of x(k) as
defined above. Both updates of one k are done, each as a read-modify-write of
the shadow half, before the next k starts.
