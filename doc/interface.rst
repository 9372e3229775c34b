==========================================
JBD halftone decoder: ports and registers
==========================================

The JBD chip (top level ``jbd_chip``) takes JBIG2 pattern dictionaries and
halftone regions from a formatter on a byte-wide host port, decodes them into
on-chip memory, composes the patterns into 12-line half-bands and streams the
finished lines to the video input of a 600 dpi laser engine. A small SPI port
gives access to control, status, interrupt, margin and BIST registers.

This note is what we verify against. It covers what can be seen at the pins
and through the registers. The floorplan, clocking and budgets behind these
rules are in the plan (JBD halftone decoder: plan).

Conventions used throughout:

* A pixel value of 1 is black.
* The leftmost pixel of a row or word is the least significant bit.
* Multi-byte fields in the segment stream are big-endian.
* A cycle is a CLK cycle (8.68 ns) unless another clock is named.
* Times at the pins are measured at the package pins with 10 pF on every
  output.

Pins
====

The chip has 48 pads: 26 signal pads, 6 VDD, 6 VSS, 5 IOVDD and 5 IOVSS.
The core runs from VDD (1.2 V nominal, 1.08 V at the slow corner). The pads'
I/O stage runs from IOVDD (3.3 V nominal). Every input is a
``sg13g2_IOPadIn``. Position counts from the west end of the north and south
sides and from the south end of the east and west sides.

.. list-table::
   :header-rows: 1
   :widths: 12 6 10 8 64

   * - pin
     - dir
     - side, pos
     - clock
     - function
   * - CLK
     - in
     - north 6
     - CLK
     - core clock, 115.2 MHz
   * - HCLK
     - in
     - west 7
     - HCLK
     - host port clock, 50 MHz, asynchronous to CLK
   * - HDATA[7:0]
     - in
     - west 3-6, 8-11
     - HCLK
     - host data byte (HDATA[0] at position 3). Scan chain inputs 0 to 3 on HDATA[3:0]
   * - HVALID
     - in
     - west 12
     - HCLK
     - host byte valid
   * - HREADY
     - out
     - west 13
     - HCLK
     - chip can take a byte at this edge. Scan chain output 0
   * - RSTn
     - in
     - south 1
     - async
     - reset, active low
   * - TEST
     - in
     - south 2
     - static
     - test mode, 0 in normal operation
   * - SE
     - in
     - south 3
     - static
     - scan enable, 0 in normal operation
   * - CSn
     - in
     - south 6
     - SCLK
     - SPI chip select, active low
   * - SCLK
     - in
     - south 7
     - SCLK
     - SPI clock, at most 20 MHz, runs only while CSn is low
   * - MOSI
     - in
     - south 8
     - SCLK
     - SPI data in
   * - MISO
     - out
     - south 9
     - SCLK
     - SPI data out, push-pull (``sg13g2_IOPadOut16mA``), driven at all times; 0 while CSn is high and TEST is 0. Scan chain output 1
   * - IRQ
     - out
     - south 12
     - CLK
     - interrupt, active high. Scan chain output 2
   * - BUSY
     - out
     - south 13
     - CLK
     - chip busy, active high. Scan chain output 3
   * - HSYNC
     - in
     - east 5
     - async
     - engine line sync, rising edge
   * - TOP
     - in
     - east 6
     - async
     - engine top of page, rising edge
   * - VDO
     - out
     - east 7
     - DOTCLK
     - video data
   * - DOTCLK
     - out
     - east 8
     - DOTCLK
     - dot clock, CLK / 4 (28.8 MHz), forwarded
   * - LVALID
     - out
     - east 9
     - DOTCLK
     - line valid

Every output, MISO included, uses ``sg13g2_IOPadOut16mA``. The supply pads and
the exact pad order are in the pad list of the plan (section Pins and pads).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - CLK
     - 8.68 ns
     - CLK pin
     - core clock
   * - HCLK
     - 20 ns
     - HCLK pin
     - asynchronous to CLK
   * - SCLK
     - 50 ns minimum
     - SCLK pin
     - asynchronous to CLK, stopped between frames
   * - DOTCLK
     - 34.72 ns
     - CLK / 4
     - 50% duty, two CLK cycles high and two low

DOTCLK runs within 8 CLK cycles after RSTn rises and is held low only while
RSTn holds the CLK domain in reset. Soft reset and BIST do not stop it.

Host port
=========

A byte is transferred at a rising HCLK edge at which HVALID and HREADY are both
1. HDATA is taken at that edge. No other edge transfers a byte. The host may
raise, hold or drop HVALID and change HDATA at any edge, whatever HREADY is.
A byte offered while HREADY is 0 is not taken and must be offered again.

HREADY is a register on HCLK. It is 1 at an edge only when all of these hold:

* the 16-byte host FIFO can take a byte at that edge,
* the HCLK domain is out of reset,
* no hold is requested by soft reset or a BIST start (STATUS.HOST_HOLD is 0),
* STATUS.FATAL is 0,
* the band clear after a reset has finished.

So with HVALID held at 1 and the core taking no bytes, exactly 16 bytes are
transferred before HREADY falls. After the core takes a byte from a full FIFO,
HREADY rises again within 4 HCLK cycles.

The byte stream is a sequence of JBIG2 segments in sequential organization
with no file header (section Segment stream).

.. list-table:: Host port timing at the pins
   :header-rows: 1

   * - parameter
     - min
     - max
     - note
   * - HCLK period
     - 20 ns
     -
     -
   * - HDATA, HVALID valid after HCLK rising
     -
     - 12 ns
     - host clock-to-out
   * - HDATA, HVALID held after HCLK rising
     - 2 ns
     -
     - host hold
   * - HREADY valid after HCLK rising
     -
     - 12 ns
     - into 10 pF
   * - HREADY held after HCLK rising
     - 0 ns
     -
     -

SPI register port
=================

The port is an SPI slave in mode 0 (clock idle low, data sampled on the rising
edge, changed on the falling edge), most significant bit first. Every frame
starts with CSn falling and ends with CSn rising. The first byte is
``{RW, ADDR[6:0]}`` with RW = 1 for a read.

* Write frame: the second byte is the data. The write takes effect in the CLK
  domain within 8 CLK cycles after the 16th SCLK rising edge. A frame that ends
  before the 16th rising edge writes nothing.
* Read frame: the second byte is a turnaround byte, the third byte carries the
  register. The register is sampled in the CLK domain between the 8th SCLK
  rising edge and the 16th falling edge. A read has no side effect.
* Bytes after the second (write) or third (read) are ignored.

MISO is 0 in every bit except the data byte of a read frame. MISO changes on
SCLK falling edges, so the first bit of the read data appears at the 16th
falling edge. MISO is driven at all times: the SPI port is point-to-point,
one chip on its own bus, and MISO is never released. While CSn is high and
TEST is 0, MISO is 0 (the frame logic is held in reset, and its shift
register with it). With TEST at 1, MISO carries scan chain output 1 whatever
CSn is.

The SCLK-side frame logic is reset asynchronously while CSn is high. RSTn sets
a flag that holds the frame logic, and the flag clears only while CSn is high.
A frame that is in progress when RSTn falls is lost, and the first frame after
reset must start with a CSn falling edge after CSn has been high for the time
below.

.. list-table:: SPI timing at the pins
   :header-rows: 1

   * - parameter
     - min
     - max
   * - SCLK period
     - 50 ns
     -
   * - SCLK high, SCLK low
     - 22 ns
     -
   * - CSn falling to first SCLK rising
     - 25 ns
     -
   * - last SCLK falling to CSn rising
     - 25 ns
     -
   * - CSn high between frames, and after RSTn rises before the first frame
     - 100 ns
     -
   * - MOSI setup to SCLK rising
     - 10 ns
     -
   * - MOSI hold after SCLK rising
     - 10 ns
     -
   * - MISO valid after SCLK falling
     -
     - 20 ns
   * - MISO held after SCLK falling
     - 0 ns
     -
   * - MISO at 0 after CSn rising (TEST at 0)
     -
     - 20 ns

Registers
=========

Every register is 8 bits wide. Addresses not listed read 0x00, and writes to
them are ignored. Bits not listed read 0 and ignore writes. RSTn sets every
register to its reset value. Soft reset and BIST leave the registers alone,
except STATUS, LINE and LAST_SEGMENT, which follow the units (LINE and
LAST_SEGMENT read 0 after the reset).

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 20 10 10 52

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0x4A
     - chip identifier
   * - 0x01
     - CONFIG
     - R
     - 0x12
     - [2:0] LANES (number of composition lanes, 2 in this build, 2 to 4 by design), [7:4] revision (1)
   * - 0x02
     - CONTROL
     - RW
     - 0x00
     - [0] SOFT_RESET, [1] BIST_START
   * - 0x03
     - STATUS
     - R, live
     - see below
     - [0] BUSY, [1] PAGE_ACTIVE, [2] DECODING, [3] RENDERING, [4] BIST_RUNNING, [5] HOST_HOLD, [6] DICT_VALID, [7] FATAL
   * - 0x04
     - EVENTS
     - R, W1C
     - 0x00
     - [0] FATAL, [1] UNDERRUN, [2] SKIPPED, [3] CLAMPED, [4] LATE, [5] PAGE_DONE, [6] BIST_DONE, [7] BIST_REFUSED
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0x00
     - one enable for each EVENTS bit
   * - 0x06
     - LEFT_MARGIN_LO
     - RW
     - 0x00
     - left margin in dots, [7:0]
   * - 0x07
     - LEFT_MARGIN_HI
     - RW
     - 0x00
     - [3:0] left margin [11:8]
   * - 0x08
     - TOP_MARGIN_LO
     - RW
     - 0x00
     - top margin in lines, [7:0]
   * - 0x09
     - TOP_MARGIN_HI
     - RW
     - 0x00
     - [3:0] top margin [11:8]
   * - 0x0A
     - BIST_PASS_LO
     - R
     - 0x00
     - pass bits: [0] ctx, [1] pat0, [2] pat1, [3] gray0, [4] gray1, [5] gray2, [6] gray3, [7] band0
   * - 0x0B
     - BIST_PASS_HI
     - R
     - 0x00
     - [0] band1, [1] band2, [2] band3, [7] BIST_DONE_LEVEL
   * - 0x0C
     - LINE_LO
     - R, live
     - 0x00
     - page line of the drain, [7:0]
   * - 0x0D
     - LINE_HI
     - R, live
     - 0x00
     - page line of the drain, [15:8]
   * - 0x0E
     - LAST_SEGMENT
     - R
     - 0x00
     - [5:0] type of the last segment header parsed

CONTROL
-------

SOFT_RESET is a level. While it is 1 the datapath (parser, decoder, render
unit, drain and the FIFO) is held in reset (section Resets). BIST_START
requests a BIST run when written as 1 and always reads 0. A write of 0x03
sets SOFT_RESET, and its BIST request is refused.

STATUS
------

STATUS shows the units as they are at the time of the read.

* BUSY is the BUSY pin: band clear, DECODING, RENDERING, PAGE_ACTIVE or
  BIST_RUNNING.
* PAGE_ACTIVE is 1 from the acceptance of a page information segment until
  PAGE_DONE.
* DECODING is 1 while the decoder works on a dictionary or a gray image.
* RENDERING is 1 while the render unit composes a region or moves half-bands.
* BIST_RUNNING is 1 from the accepted start of a BIST run until BIST_DONE.
* HOST_HOLD is 1 while a hold for soft reset or a BIST start keeps HREADY low.
* DICT_VALID is 1 while a decoded pattern dictionary is held. It falls at the
  header of a pattern dictionary segment and rises when its decode is done.
* FATAL is 1 after a fatal stream error until soft reset or RSTn.

STATUS reads 0x01 while RSTn is low and during the band clear that follows
every reset, and 0x00 after it on an idle chip.

EVENTS and IRQ
--------------

Each EVENTS bit is sticky. It is set by its event and cleared by a write with
that bit at 1. Bits written as 0 are unchanged. An event in the same cycle as
a write that clears its bit leaves the bit set. A read returns the bits as
they stood in the cycle of the access, and an event in that cycle shows in the
next read.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - event
     - set when
   * - 0
     - FATAL
     - a segment header gives data length 0xFFFFFFFF
   * - 1
     - UNDERRUN
     - the drain reaches the first line of a half-band that is not closed
   * - 2
     - SKIPPED
     - a segment is skipped (section Segment stream)
   * - 3
     - CLAMPED
     - a gray value above HNUMPATS - 1 was clamped
   * - 4
     - LATE
     - a row of a region was dropped because its half-band was already closed
   * - 5
     - PAGE_DONE
     - the last line of the page has been printed
   * - 6
     - BIST_DONE
     - a BIST run has finished
   * - 7
     - BIST_REFUSED
     - a BIST request was refused

IRQ is a CLK register that is 1 in the cycle after any bit of
EVENTS & IRQ_ENABLE is 1, and 0 in the cycle after none is. BUSY is also a CLK
register, one cycle behind STATUS.BUSY.

Margins and line
----------------

The margins are 12-bit values split over two registers. The drain samples
LEFT_MARGIN at each HSYNC event and TOP_MARGIN at each TOP event, so a value
written in two frames can be sampled half-written. The host should write the
margins while no page is being printed.

LINE is the page line that the drain is on. It is 0 from TOP through the top
margin and during page line 0, is incremented at the HSYNC that starts each
further page line, and becomes H when the last line has been printed. The two bytes are not read
atomically. LINE changes at most once per HSYNC period, so two reads of
LINE_HI that bracket a read of LINE_LO and agree give a consistent value.

Segment stream
==============

Segment header
--------------

Every segment starts with a header as in ITU-T T.88, JBIG2 (section 7.2):

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - use
   * - segment number
     - 4
     - sets the size of the referred-to numbers
   * - flags
     - 1
     - [5:0] type, [6] page association size (1 = 4 bytes)
   * - referred-to count and retain bits
     - 1, or 4 + ceil((count + 1) / 8)
     - count = bits [7:5]. Count 7 is the long form: a 4-byte field with a 29-bit count, then the retain bytes. Counts 5 and 6 are taken as short-form counts
   * - referred-to segment numbers
     - count x (1, 2 or 4)
     - 1 byte each if the segment number is at most 256, 2 if at most 65536, else 4. Skipped
   * - page association
     - 1 or 4
     - skipped
   * - data length
     - 4
     - bytes of segment data that follow

Referred-to segments and retain bits are not used. A region uses the last
pattern dictionary that was decoded. The page association is ignored, so the
stream carries one page at a time.

Segment types
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - type
     - segment
     - handling
   * - 48
     - page information
     - width (4), height (4), x and y resolution (4 each, ignored), flags (1, bit 2 is the default pixel D, other bits ignored), striping (2, ignored). Width is clipped to 5120. Height 0xFFFFFFFF means unknown, larger heights are clipped to 65535
   * - 16
     - pattern dictionary
     - flags (1: bit 0 HDMMR, bits 2:1 HDTEMPLATE), HDPW (1), HDPH (1), GRAYMAX (4), then arithmetic-coded data
   * - 22, 23
     - immediate halftone region, immediate lossless halftone region
     - region information: width HBW (4), height HBH (4), x X (4), y Y (4), flags (1: bits 2:0 external combination operator E). Halftone flags (1: bit 0 HMMR, bits 2:1 HTEMPLATE, bit 3 HENABLESKIP, bits 6:4 HCOMBOP, bit 7 HDEFPIXEL). HGW (4), HGH (4), HGX (4, signed), HGY (4, signed), HRX (2), HRY (2), then arithmetic-coded data
   * - 50
     - end of stripe
     - end row (4)
   * - 49
     - end of page
     - no data
   * - 51
     - end of file
     - no effect
   * - other
     - any
     - skipped by its data length, SKIPPED

In a segment without coded data, bytes after the fixed fields are skipped and
the segment still acts.

Operators (E and HCOMBOP) are coded 0 OR, 1 AND, 2 XOR, 3 XNOR, 4 REPLACE, as
in ITU-T T.88, JBIG2 (section 7.4.1).

Supported parameters and skipped segments
-----------------------------------------

A segment outside the supported set is skipped by its data length and sets
SKIPPED. It has no other effect, except that a skipped pattern dictionary
leaves no valid dictionary (DICT_VALID = 0).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - segment
     - supported
   * - any
     - data length at least the fixed fields: 19 bytes for page information, 7 for a pattern dictionary, 38 for a halftone region, 4 for end of stripe
   * - page information
     - width and height not 0 (see below for a page that is still active)
   * - pattern dictionary
     - HDMMR = 0, HDTEMPLATE 2 or 3, HDPW 1 to 16, HDPH 1 to 16, GRAYMAX at most 255
   * - halftone region
     - a page whose end of page has not arrived, a valid dictionary, HMMR = 0, HTEMPLATE 2 or 3, HGW 1 to 128, HGH 1 to 128, E and HCOMBOP 0 to 4, X below 5120, Y below 65536, HBW and HBH below 65536
   * - end of stripe, end of page
     - a page whose end of page has not arrived

Page information that arrives while a page is active is held in the parser
until that page's PAGE_DONE, with the FIFO and then HREADY stopping the host.
If it arrives before the active page's end of page, it first ends that page as
an end of page does.

Two conditions are not skipped:

* Data length 0xFFFFFFFF is fatal. STATUS.FATAL and EVENTS.FATAL are set and
  HREADY stays 0 until soft reset or RSTn.
* Coded data that ends before the decoder is done is extended with 0xFF bytes
  that are not taken from the stream. Coded data left over after a decode is
  skipped.

Decoding
========

The decoder follows ITU-T T.88, JBIG2 (Annex E) for the MQ decoder and
(section 6.2) for generic region decoding with TPGDON = 0 and 10-bit
contexts. Every coded data field starts with one INITDEC and all 1024
contexts at state 0 with MPS 0. The planes of one gray image share one decoder
state and one set of contexts. Pixels outside the bitmap (x below 0, x at or
beyond the width, y below 0) read 0.

With p(x, y) the bitmap being decoded and A the AT pixel, the contexts are:

.. code-block:: text

   template 2: CX = p(x-1,y) | p(x-2,y)<<1 | A<<2 | p(x+1,y-1)<<3 | p(x,y-1)<<4
                    | p(x-1,y-1)<<5 | p(x-2,y-1)<<6 | p(x+1,y-2)<<7 | p(x,y-2)<<8
                    | p(x-1,y-2)<<9
   template 3: CX = p(x-1,y) | p(x-2,y)<<1 | p(x-3,y)<<2 | p(x-4,y)<<3 | A<<4
                    | p(x+1,y-1)<<5 | p(x,y-1)<<6 | p(x-1,y-1)<<7 | p(x-2,y-1)<<8
                    | p(x-3,y-1)<<9

The AT pixel is at (-HDPW, 0) for a collective bitmap and at (2, -1) for a gray
plane.

Pattern dictionary, ITU-T T.88, JBIG2 (section 6.7): the collective bitmap is
HDPW x (GRAYMAX + 1) wide and HDPH high. HNUMPATS = GRAYMAX + 1, and pattern n
is columns n x HDPW to (n + 1) x HDPW - 1.

Gray image, ITU-T T.88, JBIG2 (Annex C): GSBPP = ceil(log2(HNUMPATS)) planes of
HGW x HGH, decoded from plane GSBPP - 1 down to plane 0. With HNUMPATS = 1
there are no planes and every gray value is 0. The gray value is the Gray-code
decoding of the planes: bit GSBPP - 1 is the raw plane, and bit j is raw plane
j XOR bit j + 1. With HENABLESKIP = 1, cell (ng, mg) is skipped when its
pattern would lie wholly outside the region (x + HDPW <= 0, x >= HBW,
y + HDPH <= 0 or y >= HBH, with x and y as in section Regions but without X
and Y). A skipped cell reads 0 in every plane and takes no decision.

The printed page
================

Pages and half-bands
--------------------

A page has width W (at most 5120), height H and default pixel D from its page
information. Its lines are grouped in half-bands of 12: half-band hb holds
lines 12 x hb to 12 x hb + 11. Two half-band buffers alternate (half-band hb
uses buffer hb mod 2).

A half-band goes through these steps:

#. It opens when its buffer is free (half-band hb - 2 fully printed, or the
   page has just started). Every pixel of it is set to D.
#. Each region that reaches it is composed into it (section Regions).
#. It closes and waits for the drain.

A half-band is closed when a region starts in a later half-band, when the
region being composed continues below it, when an end of stripe gives an end
row at or below its last line (for the last half-band of a page of known
height, its last line is H - 1), or at end of page. Half-bands that no region
reaches are opened and closed in order as these events pass them, so they
print as D. Every region closes the half-bands above its first row, even one
that draws nothing. At most one half-band is open at a time.

A region may start in the open half-band above the rows already composed,
beside an earlier region, or overlapping it. Rows of a region that fall in a
closed half-band are dropped and set LATE. Rows at or below line H (once H is
known) and columns at or beyond W are not drawn and set no event. Whether LATE
is set for a region of height 0 or with no column inside [0, W) is free.

The parser does not start decoding the next dictionary or region until the
render unit has finished the current region and its half-band moves, so
segments are applied strictly in stream order.

An unknown height becomes known at end of page: H is then the highest end
row given by an end of stripe plus 1. If no end of stripe arrived, H is the
first line of the half-band after the last one that a region reached. Until H
is known, the drain prints every half-band that closes, so a region that
reaches or starts below the final H can put lines past H on the page, whose
content is free.

Regions
-------

A region at (X, Y) of size HBW x HBH draws its cells in order mg = 0 to
HGH - 1 (outer) and ng = 0 to HGW - 1 (inner), as in ITU-T T.88, JBIG2
(section 6.6.5). Cell (ng, mg) has its top left pixel at

* x = X + ((HGX + mg x HRY + ng x HRX) >> 8)
* y = Y + ((HGY + mg x HRX - ng x HRY) >> 8)

with arithmetic shifts. Its pattern is number min(gray, HNUMPATS - 1), and a
clamp sets CLAMPED. A clamped cell that draws no pixel may leave CLAMPED
unset. A pattern pixel is drawn only inside the region rectangle
[X, X + HBW) x [Y, Y + HBH), inside [0, W), and within the pattern's own HDPW
columns and HDPH rows. The render unit composes a region one half-band at a
time, in cell order within each.

The region's bitmap r starts as HDEFPIXEL everywhere in its rectangle, and
each pattern p is combined into it as r = HCOMBOP(r, p), where REPLACE gives
r = p. The region is then combined onto the page with E. We take the page
under a region to be D everywhere, so what is stored in the band is f(r), with
f fixed by E and D:

.. list-table:: Stored pixel f(r)
   :header-rows: 1

   * - E
     - D = 0
     - D = 1
   * - OR
     - r
     - 1
   * - AND
     - 0
     - r
   * - XOR
     - r
     - not r
   * - XNOR
     - not r
     - r
   * - REPLACE
     - r
     - r

When a region reaches a half-band, its rectangle within that half-band is first
filled with f(HDEFPIXEL), and the cells are then combined through f. With a
constant f, the fill alone is written.

Overlapping regions: the later region's rectangle replaces the earlier
region's pixels within it. This equals ITU-T T.88, JBIG2 for E = REPLACE and
for regions that do not overlap. For other operators over an overlap it
differs, because T.88 combines the later region with the page as it stands.
The reference model follows the rule given here.

Overlapping cells within one region combine in cell order. OR, AND, XOR and
XNOR give the same result in any order, and for REPLACE the later cell wins.

Drain and video timing
----------------------

The drain prints one page frame at a time against the engine's TOP and HSYNC.
Both are asynchronous, synchronized in two stages and detected on their rising
edge. Each must stay high for at least 2 CLK cycles and low for at least
2 CLK cycles.

* A page is printed from the first TOP event after its page information is
  accepted. TOP events while a page is being printed are ignored.
* TOP resets the line count. The HSYNC events after it count frame lines
  from 0. TOP must rise at least 2 CLK cycles before the first HSYNC of its
  frame. A TOP and an HSYNC detected in the same cycle are taken as TOP first.
* Frame lines 0 to TOP_MARGIN - 1 are blank. Frame line TOP_MARGIN + L prints
  page line L for L from 0 to H - 1. Later lines printed once H is known, and
  every line while no page is being printed, are blank.
* In a printed line, LVALID is high for exactly W dots and VDO carries pixels
  0 to W - 1 in order, one a DOTCLK period. Pixel 0 comes LEFT_MARGIN dots
  after the dot that would carry it at margin 0. VDO is 0 whenever LVALID
  is 0.
* PAGE_DONE is set within 16 CLK cycles after LVALID falls at the end of page
  line H - 1, and PAGE_ACTIVE falls with it. If H becomes known after the
  drain has passed line H - 1, PAGE_DONE is set within 24 CLK cycles after
  the latest of the transfer of the last byte of the segment that ends the
  page, the end of the decoding and rendering of the segments before it, and
  the fall of LVALID at the end of the line then being printed.

.. list-table:: Video timing
   :header-rows: 1

   * - parameter
     - value
   * - LVALID rise after HSYNC rising at the pin, with left margin m
     - 3 + 4m to 10 + 4m CLK cycles
   * - VDO and LVALID change
     - only at DOTCLK rising edges, within -2 ns to +2 ns of DOTCLK at the pins
   * - HSYNC period
     - at least 4 x (LEFT_MARGIN + W) + 32 CLK cycles

The engine samples VDO and LVALID on the falling edge of DOTCLK. HSYNC events
closer together than the period above are outside this specification.

Underrun
--------

When the drain reaches the first line of a half-band that is not closed, it
sets UNDERRUN, the half-band counts as closed from then on, and the drain
prints the buffer as it stands. The content of such a half-band is not
specified (a mix of D, fills and composed cells). The half-bands after it are
composed and printed normally, and rows aimed at the abandoned half-band are
dropped with LATE. The plan (section Throughput) gives the lead time a region
needs and the densest grid that keeps up.

BIST
====

Writing BIST_START = 1 requests a March C- run (w0; up r0,w1; up r1,w0;
down r0,w1; down r1,w0; r0) over all eleven memories at one operation per
CLK cycle. The request starts a hold: STATUS.HOST_HOLD rises and HREADY falls
at an HCLK edge, as for a soft reset (section Resets). Then the core is
checked for idle: FIFO empty, parser between segments, render unit idle and no
page active. The band clear after a reset counts as not idle. If the core is
not idle, BIST_REFUSED is set and the hold is dropped. A request is also
refused while SOFT_RESET is 1 or a run is in progress, and in the write that
clears SOFT_RESET. BIST_REFUSED is set within 70 CLK plus 8 HCLK cycles after
the 16th SCLK rising edge of the refused write.

SOFT_RESET = 1 written while a request waits for its hold or runs takes effect
when the request is refused or done.

During an accepted run:

* STATUS.BIST_RUNNING and BUSY are 1,
* the datapath is held in reset, VDO and LVALID are 0, DOTCLK runs,
* the SPI port and every register work as usual.

At the end, BIST_DONE is set, the pass bits and BIST_DONE_LEVEL are written,
the datapath is released, and the band clear runs as after a reset. No
dictionary is valid after a run. The hold is dropped, and HREADY rises when
the band clear has finished. The run ends within 8000 CLK cycles of the
write's 16th SCLK rising edge.

A pass bit is 1 when its memory returned the expected data on every read of
the run. The pass bits and BIST_DONE_LEVEL keep their values from the previous
run until the new run is done, and RSTn clears them.

Resets
======

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clears
     - leaves alone
     - outputs while asserted
   * - RSTn low
     - the registers and every control and handshake flip-flop in the CLK, HCLK and DOTCLK domains. Holds the SPI frame logic
     - memory contents (band memories are cleared afterwards)
     - HREADY 0, IRQ 0, BUSY 1, VDO 0, LVALID 0, DOTCLK 0, MISO as CSn gives
   * - SOFT_RESET = 1
     - parser, decoder, render unit, drain, both sides of the FIFO, STATUS.FATAL, the dictionary, the page
     - registers but LINE and LAST_SEGMENT, SPI, BIST, DOTCLK, EVENTS
     - HREADY 0, BUSY 1, VDO 0, LVALID 0
   * - BIST run
     - as soft reset, while the run lasts
     - as soft reset
     - as soft reset
   * - CSn high
     - SPI frame logic
     - a write or read already passed to the CLK domain
     - MISO 0 (TEST at 0)

Soft reset in order:

#. The write of SOFT_RESET = 1 raises the hold, as a BIST_START write does.
   HREADY falls at an HCLK edge within 8 CLK plus 4 HCLK cycles after the
   write's 16th SCLK rising edge. Bytes transferred before that edge are in
   the FIFO.
#. When the hold is acknowledged, the datapath and both FIFO pointers are
   reset. The bytes in the FIFO are discarded. VDO and LVALID are 0 within
   16 CLK plus 6 HCLK cycles after the write's 16th SCLK rising edge.
#. When SOFT_RESET is written 0, the datapath is released and the band clear
   runs. HREADY rises when the clear has finished. The host must restart its
   stream at a segment header.

Note that the hold needs HCLK. With HCLK stopped, a soft reset or a BIST
request waits until HCLK runs.

After RSTn rises and after SOFT_RESET is written 0, every band word is cleared
(480 words a bank, banks in parallel). HREADY is 0 and BUSY is 1 until the
clear has finished. HREADY rises no later than 4.5 us plus 6 HCLK cycles
(4.62 us with HCLK at 20 ns) after RSTn rises or after the write of
SOFT_RESET = 0 takes effect, with HCLK running. A host byte can be
transferred at the first HCLK edge at which HREADY is 1.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum
     - reason
   * - RSTn low
     - 100 ns
     - 3 cycles of the slowest running clock of HCLK and CLK (HCLK, 20 ns) for the pipelines and handshakes plus the 2 synchronizer stages. In test mode, with CLK at 40 ns, 200 ns
   * - SOFT_RESET = 1
     - 64 CLK cycles, from the write that sets it taking effect to the write that clears it taking effect
     - covers the hold round trip through both synchronizers, the FIFO pointer reset on HCLK and the datapath pipelines, with a factor of 2. Two SPI write frames at 20 MHz are always further apart
   * - CSn high
     - 100 ns
     - resets the frame logic and clears the RSTn flag

A reset of one domain alone:

* HCLK domain alone: when HCLK is stopped during RSTn, the HCLK domain stays in
  reset after RSTn rises until 2 HCLK edges have passed. HREADY stays 0, and
  the CLK side sees an empty FIFO.
* SCLK domain alone: CSn high. Only the frame in progress is affected.
* CLK datapath alone: soft reset and BIST, as above.

RSTn overrides the others. RSTn during a soft reset clears SOFT_RESET, and
RSTn during a BIST run ends the run with the pass bits and BIST_DONE_LEVEL at
0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - host byte with the FIFO full
     - HREADY is 0 at that edge, so the byte is not taken. No byte is lost or taken twice
   * - host bytes while a BIST request is checked
     - HREADY falls first. Bytes taken before it stay in the FIFO and are processed, and the request is refused because the FIFO is not empty
   * - host bytes at a soft reset
     - bytes taken before HREADY falls are discarded with the FIFO. None are taken after it until the band clear ends
   * - SPI access during BIST
     - served normally. SOFT_RESET = 1 and BIST_START written during a run are handled as section BIST gives
   * - soft reset in the middle of a page
     - the page is abandoned. VDO and LVALID fall within the bound of section Resets, the rest of the frame is blank and PAGE_DONE is not set
   * - lane writes to one band word
     - two lanes never share a bank, so they never write one word. Within a lane, writes to one word are applied in cell order
   * - drain and lane on one bank in one cycle
     - the drain goes first and the lane waits one cycle. The drain reads only closed half-bands, except after an underrun
   * - half-band closing in the cycle the drain checks it
     - counts as not closed, so UNDERRUN is set
   * - event and clearing write in one cycle
     - the event wins and the bit stays set
   * - events of different bits in one cycle
     - both are set
   * - SOFT_RESET and BIST_START in one write
     - soft reset, and the BIST request is refused
   * - TOP and HSYNC in one cycle
     - TOP first, the HSYNC starts frame line 0

Figures measured at the ports
=============================

The testbench measures these at the pins. The chip has no counters for them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - figure
     - limit
     - measurement
   * - decision_cycles
     - 2.0
     - difference in BUSY-high cycles of two pattern dictionaries of the same kind and different length (16 x 16, GRAYMAX 255 and 127), each sent alone before any page information (BUSY is then DECODING alone), divided by the difference in their decisions HDPW x HDPH x HNUMPATS. The fixed setup of a segment cancels, and what remains of the longer one's time is reported as decode_setup_cycles
   * - cell_cycles
     - 32 at 4 lanes
     - RENDERING-high cycles of the workload's regions (from STATUS polling) divided by the 16 x 16 cells drawn
   * - lanes
     -
     - CONFIG.LANES
   * - hsync_cycles
     - 10
     - worst CLK cycles from HSYNC rising at the pin to LVALID rising, with left margin 0
   * - bist_cycles
     - 8000
     - CLK cycles from the 16th SCLK rising edge of the BIST_START write to IRQ rising, with only BIST_DONE enabled
