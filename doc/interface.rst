Dutar-NTD interface
===================

Dutar-NTD is seen by the texture unit through a request port and a texel port, by the L2 through a fill port, and by the driver through a register port. All ports except the register port are synchronous to ``clk``. The register port is synchronous to ``cfg_clk``, which is asynchronous to ``clk``. Every bus is little-endian (bit 0 is the least significant bit), and every signed value is two's complement.

Ports of ``ntd_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - request handshake
   * - ``req_data``
     - in
     - 40
     - ``clk``
     - west
     - texel request
   * - ``tex_valid``, ``tex_ready``
     - out, in
     - 1, 1
     - ``clk``
     - west
     - texel handshake
   * - ``tex_data``
     - out
     - 72
     - ``clk``
     - west
     - decoded texel
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - fill handshake
   * - ``fill_addr``
     - in
     - 12
     - ``clk``
     - north
     - fill word address
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - north
     - fill word
   * - ``cfg_clk``
     - in
     - 1
     - 
     - south
     - register-port clock, 8 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - south
     - four-phase register handshake
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - south
     - register address
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - ``cfg_clk``
     - south
     - register data
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``cfg_clk``
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - ``clk``, ``cfg_clk``
     - west (chains 0 to 3 and 16 to 18), south (chains 4 to 15)
     - scan chains

Scan chains 0 to 15 run through the lanes (chain ``4 i + j`` is chain ``j`` of ``u_lane<i>``), chains 16 and 17 through the core-domain logic of the top, and chain 18 through its ``cfg_clk`` domain. ``scan_en`` must be 0 whenever the block is in functional operation.

Request
-------

A request is transferred on a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both 1. ``req_valid`` may rise at any time and must then stay 1, with ``req_data`` unchanged, until the transfer. ``req_ready`` may fall at any time, and is not a function of ``req_valid`` or ``req_data`` in the same cycle.

.. list-table:: ``req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 14:0
     - ``u``
     - horizontal coordinate, unsigned fraction (value ``u / 2^15``)
   * - 29:15
     - ``v``
     - vertical coordinate, unsigned fraction (value ``v / 2^15``)
   * - 31:30
     - ``material``
     - material slot, mapped to a weight slot by the slot-select register
   * - 39:32
     - ``tag``
     - returned unchanged with the texel

Texel
-----

Texels leave in the order of their requests, whatever the conflicts inside the block. A texel is transferred on a rising edge of ``clk`` at which ``tex_valid`` and ``tex_ready`` are both 1. Once ``tex_valid`` is 1 it stays 1, with ``tex_data`` unchanged, until the transfer or a core reset.

.. list-table:: ``tex_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``8 n + 7 : 8 n``, n = 0 to 7
     - channel ``n``
     - unsigned 8 bits, 0 to 255
   * - 71:64
     - ``tag``
     - the request's tag

Fill port
---------

A fill word is transferred on a rising edge of ``clk`` at which ``fill_valid`` and ``fill_ready`` are both 1, with the same rules as the request port. Words are written in the order in which they are transferred. The port takes a table word, or a word for a discarded address, in every cycle, and a weight word at most every second cycle.

.. list-table:: Fill address map
   :header-rows: 1

   * - ``fill_addr``
     - Target
   * - ``0x000`` to ``0x7FF``
     - latent table: bank ``fill_addr[10:8]``, word ``fill_addr[7:0]``
   * - ``0x800`` to ``0x87F``
     - weight memory ``fill_addr[6]`` at address ``fill_addr[5:0]``, written in all four lanes
   * - ``0x880`` to ``0xFFF``
     - none: the word is accepted and discarded

A table word holds eight entries. Entry ``e`` of a word lies in bits ``32 e + 31 : 32 e``, and feature ``k`` of an entry in its bits ``8 k + 7 : 8 k`` as a signed 8-bit value.

Each lane has two weight memories of 64 words of 256 bits. A weight slot ``s`` (0 to 3) has an image of 32 words: 28 weight words ``W0`` to ``W27`` and four bias and threshold words ``B0`` to ``B3``. The weight words lie in one memory and the bias words in the other, so that a layer can read its biases while it reads a weight word every cycle.

.. list-table:: Weight image of slot ``s``
   :header-rows: 1

   * - Word
     - Memory
     - Memory address
     - Fill address
   * - ``Wk``, k = 0 to 27
     - ``s[1]``
     - ``32 s[0] + k``
     - ``0x800 + 32 s + k``
   * - ``Bk``, k = 0 to 3
     - ``1 - s[1]``
     - ``32 s[0] + 28 + k``
     - ``0x800 + 32 (s XOR 2) + 28 + k``

A fill address ``0x800 + a`` therefore belongs to slot ``a[6:5]`` if ``a[4:0]`` is below 28, and to slot ``a[6:5] XOR 2`` otherwise. The contents of the words are given in the network section of the specification.

Register port
-------------

The register port uses a four-phase handshake in the ``cfg_clk`` domain. The driver sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and holds all four until it sees ``cfg_ack`` at 1. The bus is then free, also while ``cfg_req`` is still 1. The block raises ``cfg_ack`` once the access is done, with ``cfg_rdata`` valid for a read. The driver then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The driver may raise ``cfg_req`` in any ``cfg_clk`` cycle in which ``cfg_ack`` is 0, also while ``cfg_rst_n`` is low, and must not raise it again until it has seen ``cfg_ack`` at 0. ``cfg_rdata`` is 0 except while ``cfg_ack`` is 1 after a read, and holds the read value while ``cfg_ack`` is 1.

The registers themselves are held in the ``clk`` domain. With ``clk`` at its 943 ps period and no reset, ``cfg_ack`` rises on the third ``cfg_clk`` edge after the first edge that samples ``cfg_req`` at 1. It falls on the third edge after the first edge that samples ``cfg_req`` at 0, or at most on the fifth when ``cfg_req`` falls less than two cycles after ``cfg_ack`` rose, because the block keeps the access open for three edges after the acknowledge to see whether a core reset met it. ``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are 0.

.. list-table:: Registers
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Contents
   * - 0 to 7
     - ``SCALE0`` to ``SCALE7``
     - read, write
     - ``16 << L`` for level ``L``
     - bits 15:0, unsigned cells per unit coordinate at level ``L``; bits 31:16 read 0
   * - 8
     - ``SLOT_SELECT``
     - read, write
     - ``0xE4``
     - bits ``2 m + 1 : 2 m`` give the weight slot of material ``m``; bits 31:8 read 0
   * - 9
     - ``STATUS``
     - read
     - ``0x100``
     - bits 3:0, slot ``s`` closed for a weight load; bits 7:4, slot ``s`` has texels in flight; bit 8, no texel in flight (a request held in the request register is not in flight). The bits follow these moments by up to two ``clk`` cycles.
   * - 10 to 15
     - none
     - read
     - 0
     - read 0, writes are ignored

A write to ``STATUS`` is ignored.

Weight loads and texels in flight
---------------------------------

A texel is in flight from the moment it leaves the request register into the hash unit until its texel is transferred at the texel port. The top counts the texels in flight for each weight slot.

A weight slot is closed from the moment a weight word of its image is written until its ``B3`` word is written. The L2 must therefore end every load of a slot image, whole or partial, with that slot's ``B3`` word. A request whose weight slot is closed, or whose slot has a weight word waiting at the fill port, is held in the request register, so that ``req_ready`` stays 0 and later requests wait behind it. It enters the hash unit once the slot is open again. A weight word for slot ``s`` is written only when slot ``s`` has no texel in flight, and while it waits later fill words wait behind it and ``fill_ready`` falls.

The outcome is that every texel is decoded with exactly one image of its slot: the image that was complete when the texel entered the hash unit. A texel whose request is transferred after the first word of a load has been transferred at the fill port is decoded with the image that the load completes, or a later one. A texel that is in flight when the first word is transferred is decoded with the image that was complete before it. A steady stream of requests for a slot cannot hold off its reload, because no new texel of the slot enters while a weight word waits.

Table fills and lookups
-----------------------

Table words have no hold-off. A table word transferred at the fill port in cycle ``f`` is written to its bank in cycle ``f + 1``, where it has priority over every lane. A texel reads each of its 32 entries at some time between the transfer of its request and the transfer of its texel, so:

* a texel whose request is transferred after cycle ``f`` reads the new word,
* a texel that is transferred at the texel port before cycle ``f`` read the old word,
* a texel in flight at cycle ``f`` may read the old or the new value of each of its entries in that word. The order is free.

Register writes and texels in flight
------------------------------------

The scale registers and ``SLOT_SELECT`` are read when a texel enters the hash unit. A texel whose request is transferred after ``cfg_ack`` rises for a write uses the written value. A texel transferred at the texel port before ``cfg_req`` rises for a write used the old value. For any other texel either value may apply. The order is free, because the two domains are asynchronous.

Lanes on one bank
-----------------

Each bank serves one access a cycle. A fill write has priority, and the four lanes are then served round robin, starting after the lane that was served last. A lane is not served in the cycle after it was granted a bank. Lookups of the same bank by several lanes can delay a texel but never change its value or its order.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain. Each is asserted and released asynchronously and synchronized by two stages in its own domain, in assertion as well as in release. The ``clk`` or ``cfg_clk`` must run during the reset.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every texel and fill word in flight is discarded, the registers take their reset values, every slot is open and its count is 0. The latent table and the weight memories keep their contents. A fill word is in flight until it is written: a table word in the cycle after its transfer, a weight word once its slot has no texel in flight. ``req_ready``, ``fill_ready`` and ``tex_valid`` are 0 from the third rising edge of ``clk`` after ``rst_n`` falls until the fourth after it rises. On the first and second rising edges of ``clk`` after ``rst_n`` falls, a texel that is transferred is delivered, a request that is transferred is discarded, a table word that is transferred is written, and a weight word may or may not be written.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - The register-port handshake returns to idle and ``cfg_ack`` is 0 from the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls until the handshake is idle after release. The registers keep their values. A write whose ``cfg_req`` falls during the reset, before ``cfg_ack`` rose, may or may not take effect.

``req_ready``, ``fill_ready``, ``tex_valid``, ``tex_data``, ``cfg_ack`` and ``cfg_rdata`` come straight from registers in their port's clock domain, so they change only at times that meet the port budgets, also at the start of a reset. A ready output falls one edge before the logic behind it is reset, so no port accepts a transfer while that logic is in reset. A transfer made on the edge at which a ready output falls is discarded by the reset. A texel that was presented with ``tex_valid`` when the core reset began is withdrawn.

A core reset alone, while the register port runs, leaves the handshake consistent. The core reset begins when ``rst_n`` falls. An access that is waiting for ``cfg_ack`` at that moment is carried out after the reset ends, also where a register-port reset met it before, and its ``cfg_ack`` rises after ``rst_n`` has risen. The synchronizers leave one window. A ``cfg_ack`` that rises on one of the first two ``cfg_clk`` edges after ``rst_n`` falls, or on an edge within a synchronizer's settling time of the fall, may belong to the access as it was carried out before the reset. A read acknowledged in the window returns the value from before the reset. A write acknowledged in the window is carried out again after the reset ends, and ``cfg_ack`` falls only after that, so the register holds the written value after the reset in every case. An access whose ``cfg_ack`` is already 1 when ``rst_n`` falls may be carried out again after the reset. Its ``cfg_ack`` then falls only once that is done and ``cfg_req`` is 0, and otherwise in the usual way. A repeated write leaves the written value in its register, and a repeated read is not returned.

A register-port reset alone lowers ``cfg_ack``, and the core registers keep their values. The core ignores the register port from the third rising edge of ``clk`` after ``cfg_rst_n`` falls until the third after it rises. An access whose ``cfg_req`` was 1 when the reset began and is still 1 after it is acknowledged once after the reset ends, and a read then returns the register's current value. Every access that is carried out again after a reset of either domain is carried out as it was presented when its ``cfg_req`` rose. A write that the core had carried out before the reset may be carried out again, which leaves the same value. It is carried out again in every case where its ``cfg_ack`` had not risen before the reset lowered it. An access whose ``cfg_req`` rises during the reset, or in any later cycle in which ``cfg_ack`` is 0, is carried out and acknowledged after the reset ends.

At power-up both resets must be asserted together, and ``cfg_req`` must be 0 at the first rising edge of ``cfg_clk``. They may be released in either order, and once both have ended every register holds its reset value, whatever the start state, but for a write whose ``cfg_req`` rose during the resets. Both resets may also be asserted together later and released in either order. The two count as asserted together when one begins before the fourth rising edge of the other's clock after the other's reset input rises. An access whose ``cfg_req`` rises during such a joint reset, or that is waiting for ``cfg_ack`` when it begins and keeps ``cfg_req`` at 1, is carried out and acknowledged after both resets end, so a write leaves its value in the register. A write whose ``cfg_req`` falls during a joint reset may or may not take effect. A write whose ``cfg_ack`` had risen before a register-port reset, and whose ``cfg_req`` is still 1 when a core reset begins after it, leaves either its value or the reset value, as an acknowledged write may. A transfer on any port may be made in the first cycle in which its ready or acknowledge is 1 after a reset.

Ports of ``ntd_lane``
---------------------

The lane is a hardened partition, instantiated four times as ``u_lane0`` to ``u_lane3``. Every lane input goes to a register with at most a little logic ahead of it, and every lane output comes from a register. All lane ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset from the top, active low
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - west
     - job handshake, one beat a transfer
   * - ``job_data``
     - in
     - 134
     - west
     - job beat, from the lane's own copy of the dispatcher register, which changes only with a beat for this lane
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - west
     - result handshake
   * - ``result_data``
     - out
     - 72
     - west
     - texel, as ``tex_data``
   * - ``bank_req``
     - out
     - 8
     - north
     - a request to bank ``k`` on bit ``k``
   * - ``bank_addr``
     - out
     - 88
     - north
     - word and entry of bank ``k`` in bits ``11 k + 10 : 11 k`` (word in the upper 8)
   * - ``bank_tag``
     - out
     - 16
     - north
     - beat of the request to bank ``k`` in bits ``2 k + 1 : 2 k``
   * - ``bank_grant``
     - in
     - 8
     - north
     - the request to bank ``k`` in the previous cycle was granted
   * - ``entry_valid``
     - in
     - 8
     - north
     - an entry of bank ``k`` for this lane
   * - ``entry_tag``
     - in
     - 16
     - north
     - beat of the entry of bank ``k``
   * - ``entry_data``
     - in
     - 256
     - north
     - entry of bank ``k`` in bits ``32 k + 31 : 32 k``, one bus shared by the four lanes
   * - ``wfill_valid``
     - in
     - 1
     - north
     - weight write
   * - ``wfill_addr``
     - in
     - 7
     - north
     - memory in bit 6, address in bits 5:0
   * - ``wfill_data``
     - in
     - 256
     - north
     - weight word, shared by the four lanes
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - west
     - scan chains

Job
~~~

A texel is passed to a lane as four beats, beat ``b`` carrying levels ``2 b`` and ``2 b + 1``. A beat is transferred on an edge at which ``job_valid`` and ``job_ready`` are both 1. The lane raises ``job_ready`` when it wants its next texel, holds it at 1 until the fourth beat of that texel has been transferred, and then holds it at 0 for at least one cycle. The top drives ``job_valid`` only to a lane whose ``job_ready`` it has seen at 1, sends the four beats of one texel in order, and never sends a second texel against one demand. A lane must take a beat in every cycle in which ``job_ready`` and ``job_valid`` are 1. The beats of one texel may have gaps between them.

.. list-table:: ``job_data``, beat ``b``
   :header-rows: 1

   * - Bits
     - Field
   * - ``11 k + 10 : 11 k``, k = 0 to 7
     - hash ``h`` (word in the upper 8 bits, entry in the lower 3) of the corner that falls in bank ``k``
   * - 95:88, 103:96
     - fractions ``fx``, ``fy`` of level ``2 b``
   * - 111:104, 119:112
     - fractions ``fx``, ``fy`` of level ``2 b + 1``
   * - 121:120
     - cell parity ``{cy[0], cx[0]}`` of level ``2 b``
   * - 123:122
     - cell parity ``{cy[0], cx[0]}`` of level ``2 b + 1``
   * - 125:124
     - weight slot
   * - 133:126
     - tag

Banks 0 to 3 hold the corners of level ``2 b`` and banks 4 to 7 those of level ``2 b + 1``. The corner in bank ``k`` has the offsets ``dx = k[0] XOR cx[0]`` and ``dy = k[1] XOR cy[0]`` from the cell of its level. The weight slot and tag are the same in all four beats.

Bank requests and entries
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane presents at most one request to each bank at a time, from a register, with its hash on ``bank_addr`` and its beat on ``bank_tag``. If the request is granted in cycle ``t``, ``bank_grant[k]`` is 1 in cycle ``t + 1`` and the entry arrives with ``entry_valid[k]`` at 1 in cycle ``t + 3``, with the request's beat on ``entry_tag``. The request stays unchanged until the lane sees its grant, and the bank ignores it in cycle ``t + 1``. The lane may then present its next request to the bank from cycle ``t + 2``. A lane requests the corners of each bank in beat order, and must accept an entry in every cycle.

Results
~~~~~~~

``result_valid`` and ``result_ready`` follow the rules of the texel port. A lane returns results in the order of its jobs.

Weight writes
~~~~~~~~~~~~~

When ``wfill_valid`` is 1, the lane writes ``wfill_data`` to memory ``wfill_addr[6]`` at address ``wfill_addr[5:0]``. The lane accepts a write in every cycle, and stalls its network for one cycle when the write meets a read of the same memory. The top never writes a word of a slot that the lane is using.
