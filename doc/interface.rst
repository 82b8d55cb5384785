Interface of the parser cluster
===============================

The cluster takes one 512-bit header window per packet from each of six ports, parses it with a programmable parse graph and returns a 768-bit header vector of 48 16-bit slots on one shared output. Tables are written and read through configuration packets. A 544-bit bus of another block passes through on its own clock. This note gives what is seen at the ports of ``prs_cluster`` and ``prs_partition`` and in the partition registers, and the outcome wherever two requests meet on one resource. Sizes are fixed in ``rtl/prs_pkg.sv``.

Conventions
-----------

Every handshake is valid/ready. A transfer happens at a rising edge of its clock where valid and ready are both high. A source that raises valid keeps valid and its data unchanged until the transfer. Ready may fall or rise at any edge and never waits for valid.

Byte ``i`` of a header window is ``data[8*i+7:8*i]``, and byte 0 is the first byte on the wire. A 16-bit field at byte position ``p`` is ``{byte[p], byte[p+1]}``, in network order. Slot ``s`` of a header vector is ``vec_data[16*s+15:16*s]``.

Ports of the cluster
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - parser clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``bus_clk``
     - in
     - 1
     -
     - passing bus clock, 1.05 GHz, asynchronous to ``core_clk``
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - passing bus reset, active low
   * - ``hdrN_data`` (N = 0 to 5)
     - in
     - 512
     - core
     - header window of port N
   * - ``hdrN_valid``
     - in
     - 1
     - core
     - window offered
   * - ``hdrN_ready``
     - out
     - 1
     - core
     - window accepted
   * - ``vec_data``
     - out
     - 768
     - core
     - header vector, slots 0 to 47
   * - ``vec_port``
     - out
     - 3
     - core
     - port of the packet, 0 to 5
   * - ``vec_status``
     - out
     - 4
     - core
     - parse status (table below)
   * - ``vec_valid``
     - out
     - 1
     - core
     - vector offered
   * - ``vec_ready``
     - in
     - 1
     - core
     - vector taken
   * - ``cfg_in_data``
     - in
     - 64
     - core
     - configuration request word
   * - ``cfg_in_first``, ``cfg_in_last``
     - in
     - 1 each
     - core
     - first and last word of a request packet
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1 each
     - core
     - request handshake
   * - ``cfg_out_data``
     - out
     - 64
     - core
     - reply word
   * - ``cfg_out_first``, ``cfg_out_last``
     - out
     - 1 each
     - core
     - first and last word of a reply packet
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1 each
     - core
     - reply handshake
   * - ``pass_in``
     - in
     - 544
     - bus
     - passing bus from the south
   * - ``pass_out``
     - out
     - 544
     - bus
     - passing bus to the north
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - both
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CLUSTER_SCAN_CHAINS``
     - both
     - scan chains, no functional data

In functional use ``scan_en`` and ``test_mode`` are held low, and ``scan_out`` carries no meaning.

Ports of a partition
--------------------

A partition serves one port. Its clock and reset come from the top, and its reset input is the top's synchronized core reset, which the partition uses as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock, synchronous reset (active low)
   * - ``hdr_data``, ``hdr_valid``, ``hdr_ready``
     - in, in, out
     - 512, 1, 1
     - header window
   * - ``vec_data``
     - out
     - 384
     - one beat: slots 0 to 23, or 24 to 47
   * - ``vec_beat``
     - out
     - 1
     - 0 for the first beat, 1 for the second
   * - ``vec_status``
     - out
     - 4
     - parse status, the same on both beats
   * - ``vec_valid``, ``vec_ready``
     - out, in
     - 1 each
     - beat handshake
   * - ``cfg_req_data``, ``cfg_req_last``
     - in
     - 64, 1
     - command word, last word of a command
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1 each
     - command handshake
   * - ``cfg_rsp_data``, ``cfg_rsp_last``, ``cfg_rsp_valid``
     - out
     - 64, 1, 1
     - response words, always taken by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``PARTITION_SCAN_CHAINS``
     - scan chains

The cluster's scan ports are the partitions' chains in order (partition 0 takes bits 0 to ``PARTITION_SCAN_CHAINS``-1), then the top's core chains, then its bus chains.

Header windows
--------------

Each port offers one window per packet. A window holds the first 64 bytes of the packet, starting at the Ethernet destination address. Bytes past the end of a short packet are don't-care. A partition accepts windows while its enable bit is set, no BIST is pending or running, and its input register and window queue have room. It accepts at most one window a cycle.

Tables
------

Each partition has two banks. A bank holds 256 entries, and an entry is a transition word of 128 bits in the bank's ``fakeram_256x128`` and an action word of 64 bits in its ``fakeram_256x64``, both at the entry's address. A state is named by its bank and address. A configuration write always writes both words of one entry at one clock edge, so every read of an entry sees either the old or the new entry as a whole.

Transition word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``lookup_offset``
     - byte offset of the 16-bit lookup field from the header start
   * - 21:6
     - ``lookup_mask``
     - mask applied to the lookup field before comparison
   * - 22
     - ``length_from_field``
     - 0: the header length is ``length_value``; 1: it is taken from a nibble of the header
   * - 28:23
     - ``length_value``
     - the length in bytes, or the byte offset of the length byte from the header start
   * - 29
     - ``length_high``
     - the nibble is bits 7:4 of the length byte (else bits 3:0)
   * - 31:30
     - ``length_scale``
     - the length is the nibble shifted left by this many bits
   * - 32
     - ``stack``
     - the state is one copy of an unrolled stack
   * - 43:33
     - ``default_next``
     - next state when no key matches
   * - 70:44
     - key 0
     - ``value`` (bits 15:0) and ``next`` (bits 26:16)
   * - 97:71
     - key 1
     - as key 0
   * - 124:98
     - key 2
     - as key 0
   * - 127:125
     - ``key_valid``
     - bit k enables key k

A next-state field has 11 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:9
     - ``op``
     - 0 goto, 1 continue the stack, 2 end the packet, 3 reserved
   * - 8
     - ``bank``
     - bank of the next state (goto only)
   * - 7:0
     - ``address``
     - address of the next state (goto only)

For the IPv4 header length the entry has ``length_from_field`` = 1, ``length_value`` = 0, ``length_high`` = 0 and ``length_scale`` = 2, so IHL = 5 gives 20 bytes. For TCP it is byte 12, high nibble, scale 2.

Action word: five commands of 12 bits (``EXTRACTIONS_PER_STATE`` = 5), command ``i`` in bits ``12*i+11:12*i``, and bits 63:60 zero. A command holds ``offset`` (bits 5:0), the byte offset of a 16-bit field from the header start, and ``slot`` (bits 11:6). A command whose ``slot`` is 48 or more is unused.

Parsing
-------

A packet starts in the start state, at header offset 0 and with stack index 0. States are counted by their index in the packet: the start state has index 0, the next one index 1, and so on. The start state's address is the ``START`` register. It is stored at that address in both banks with equal contents, because the engine reads it from whichever bank is free. For that reason the start state must not be a stack state: the outcome of a stack start state with a goto depends on the bank it was read from, and is not specified. For each state the engine does the following.

- It reads the lookup field at byte ``h + lookup_offset``, where ``h`` is the header offset, and ANDs it with ``lookup_mask``.
- It compares the result with the ``value`` of each valid key. The lowest-numbered key that is equal gives the next state, else ``default_next`` does.
- Each used command copies the 16-bit field at ``h + offset`` into slot ``slot + stack index`` of the packet's vector, if that slot is below 48. When two commands of one state write one slot, the higher-numbered command wins. A later state overwrites an earlier one.
- The next header offset is ``h`` plus the header length.
- On goto the next state is the named one, with stack index 0. On continue it is the same address in the other bank, with the stack index plus one. On end the packet finishes.

Copies of a stack alternate between the banks at one address. A stack state's goto must name a state in its own bank, because the engine reads the next copy of the stack from the other bank in the same cycle. The table builder stores the exit state of a stack, and the start state, in both banks.

A field lies beyond the window when any of its bytes is past byte 63. The lookup field is checked when ``lookup_mask`` is not zero, the length byte when ``length_from_field`` is set, and each used command's field always.

The status of a finished packet:

.. list-table::
   :header-rows: 1

   * - ``vec_status``
     - name
     - cause
     - the failing state's extractions
   * - 0
     - ``OK``
     - the packet ended by an end op
     - written
   * - 1
     - ``WINDOW``
     - a checked field of the state lies beyond the window
     - not written
   * - 2
     - ``STACK``
     - continue at stack index 7, which would make a ninth copy
     - written
   * - 3
     - ``LIMIT``
     - the state at index ``LIMIT`` does not end the packet (the 16th state at the reset value)
     - written
   * - 4
     - ``TABLE``
     - a stack state's goto names the other bank, continue in a state without ``stack``, or op 3
     - written

Where several apply, the first in the order ``WINDOW``, ``TABLE``, ``STACK``, ``LIMIT`` is reported. Slots that no extraction of the packet wrote read as zero. Every accepted window gives exactly one vector.

Timing of the engine
--------------------

Two packets are in flight in two contexts, which issue SRAM reads on alternate cycles, so a partition advances one state each cycle. A context that finishes a packet issues the start state of its next packet in the same slot, so a packet of five states takes five cycles of the partition's time. A port therefore carries a five-header packet every five cycles (200 Mpps) while its windows arrive in time and its vectors are taken. The top takes at most one vector from each partition every four cycles, so packets of fewer than four states run at 250 Mpps a port.

A context that can't issue in its slot keeps its next reads and issues them in its next slot, while the other context goes on. This happens when a configuration access takes the SRAMs at that edge, and when a context finishes while its vector output slot is still full.

Header vectors
--------------

A partition sends each vector as two beats, ``vec_beat`` = 0 with slots 0 to 23 and then ``vec_beat`` = 1 with slots 24 to 47, in consecutive transfers. Vectors leave a partition in the order in which it accepted the windows. A context that finishes early keeps its vector until the older packet's vector has left.

The top collects both beats of each partition in an assembly register and sends complete vectors on ``vec_*``, one per cycle at most, with ``vec_port`` naming the partition. When several partitions hold a complete vector, a round-robin arbiter grants the lowest-numbered partition after the one last granted. After a reset partition 0 has the highest priority. Vectors of one port leave in packet order. The order between ports is that of the arbiter.

Configuration packets
---------------------

A request packet is one or more 64-bit words on ``cfg_in_*``. The first word is a header and carries ``cfg_in_first``. The last word carries ``cfg_in_last``. A one-word packet carries both.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``opcode``
     - operation (table below)
   * - 59:56
     - ``partition``
     - 0 to 5
   * - 55:48
     - ``tag``
     - copied into the reply
   * - 8
     - ``bank``
     - table operations
   * - 7:0
     - ``address``
     - table entry address, or register address

Other bits are reserved and are sent as zero.

.. list-table::
   :header-rows: 1

   * - opcode
     - operation
     - data words of the request
     - data words of a good reply
   * - 1
     - table write
     - 3: transition bits 63:0, transition bits 127:64, action word
     - 0
   * - 2
     - table read
     - 0
     - 3, as the write
   * - 3
     - register write
     - 1
     - 0
   * - 4
     - register read
     - 0
     - 1
   * - 5
     - BIST start
     - 0
     - 0

Every request packet gets exactly one reply packet, and replies come in request order. A reply's header word holds ``opcode``, ``partition`` and ``tag`` of the request in the same bits, and ``status`` in bits 47:44. Its other bits are zero. A good read reply carries its data words after the header. Any other reply is the header alone, with ``cfg_out_first`` and ``cfg_out_last`` both set.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - cause
   * - 0
     - ``OK``
     - done
   * - 1
     - ``OPCODE``
     - opcode 0 or 6 to 15
   * - 2
     - ``PARTITION``
     - partition 6 to 15
   * - 3
     - ``LENGTH``
     - the packet has more or fewer words than its opcode needs
   * - 4
     - ``BUSY``
     - a table access, a register write or a BIST start while a BIST is pending or running in that partition
   * - 5
     - ``REGISTER``
     - an unknown register, or a write to a read-only one

Checks apply in the order of the table, and a failing packet changes nothing. A word with ``cfg_in_first`` inside a packet ends the packet that was open, which gets a ``LENGTH`` reply whatever its header holds, and starts a new one. Words outside a packet are dropped. The unit takes one packet at a time, so ``cfg_in_ready`` is low from the last word of a packet until its reply has been sent.

A table write or read takes both SRAMs of one bank at one clock edge. Its reply leaves after that edge, so any state read issued after the reply sees the new entry. A state read issued before it sees the old entry. A packet in flight can therefore see old entries for its earlier states and new ones for its later states, but never half of an entry.

Commands to a partition
-----------------------

The configuration unit checks opcode, partition and length, and forwards each good request to its partition on ``cfg_req_*`` as the same words, header first, with ``cfg_req_last`` on the last. The partition answers every command with response words on ``cfg_rsp_*``: a first word with ``status`` in bits 47:44 (0, 4 or 5) and zeros elsewhere, then the data words of a good read, with ``cfg_rsp_last`` on the last word. The unit builds the reply packet from these words. A partition takes one command at a time and holds ``cfg_req_ready`` low until its response has been sent.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0: ``enable``
     - 0
   * - 0x01
     - ``START``
     - read, write
     - 7:0: start state address
     - 0
   * - 0x02
     - ``BIST``
     - read
     - 0: ``done``, 1: ``fail``, 2: ``busy``, 9:8: failing SRAM, 23:16: failing address
     - 0
   * - 0x03
     - ``IDLE``
     - read
     - 0: the input register, the window queue, both contexts and the partition's vector output are empty (vectors may still wait in the top)
     - 1
   * - 0x04
     - ``LIMIT``
     - read, write
     - 3:0: index of the last state that a packet may use
     - 15

A register write takes effect before its reply is offered. Reserved bits read as zero and are ignored on a write. Addresses 0x05 to 0xFF are unused: a read or write there gets ``REGISTER``.

``enable`` resets to 0, because the tables hold nothing valid after power-up or a core reset. While it is 0 the partition accepts no window and starts no packet from an empty queue, but every window that it has accepted is still parsed and its vector sent. Clearing ``enable`` during traffic therefore drains the partition.

``LIMIT`` exists from release 1.1. In release 1.0 address 0x04 is unused and the limit is fixed at 15. The start state has index 0, so a packet takes at most ``LIMIT`` + 1 states, and at the reset value packets are parsed exactly as in release 1.0. The one difference seen at the ports is that a request to address 0x04 now gets ``OK`` where release 1.0 replied ``REGISTER``. With ``LIMIT`` = 0 every packet whose start state does not end finishes after that one state, with ``LIMIT`` status unless ``WINDOW`` or ``TABLE`` applies. A core reset sets ``LIMIT`` to 15.

A packet uses one value of ``LIMIT`` from its start state to its end: a value that the register held at some edge from the acceptance of its window to the transfer of its vector. So a window accepted after the reply to a ``LIMIT`` write, with no later write, uses that write's value, and a packet in flight at a single write uses the old or the new value, never a third one. Where several writes meet one packet, it uses the value before the first of them or the value of one of them. No packet takes more than 16 states.

BIST
----

A BIST start command clears ``enable`` and sets ``busy``. The partition accepts no more windows, parses what it has accepted, and waits until the window queue, both contexts and the vector output are empty. It then marches its four SRAMs in parallel, with the same address and operation in each, as the sequence below. ``0`` and ``1`` are the all-zero and all-one words.

1. ascending: write 0
2. ascending: read 0, write 1
3. ascending: read 1, write 0
4. descending: read 0, write 1
5. descending: read 1, write 0
6. ascending: read 0
7. for each address bit ``j`` from 0 to 7, for each address ``a`` ascending: write 1 at ``a``, read 0 at ``a`` with bit ``j`` inverted, write 0 at ``a``

The last element finds a decoder gate that holds the previous word line, because each pair of addresses that differ in one bit is accessed back to back. The first read whose word differs from the expected one sets ``fail`` and records its address and SRAM (0 transition bank 0, 1 action bank 0, 2 transition bank 1, 3 action bank 1, the lowest if several differ). A BIST start clears ``done``, ``fail`` and the recorded SRAM and address. At the end ``done`` is set, ``busy`` cleared, and the tables hold zeros. ``enable`` stays 0 until software has written the tables and sets it.

On an idle partition ``done`` is set 8,710 cycles after the edge that takes the BIST start request.

From the BIST start to the end of the march, table reads and writes, register writes and a second BIST start to that partition get ``BUSY`` and change nothing. Register reads are served. The reply to a BIST start is sent when the command is accepted, not at its end, so software polls ``BIST``.

Resets
------

``core_rst_n`` and ``bus_rst_n`` are asynchronous. Each goes through its own synchronizer, which asserts at once and releases on the second or third rising edge of its clock after the input rises (the second when the input rises at least a recovery time before an edge). Each reset acts on its own domain alone.

While the core reset is asserted, and from the moment ``core_rst_n`` falls, even with the clock stopped, ``hdrN_ready``, ``cfg_in_ready``, ``vec_valid`` and ``cfg_out_valid`` are 0, so no transfer is offered or accepted. A core reset clears every context, queue, vector, assembly register and configuration packet in progress, and sets every partition register to its reset value. It leaves the contents of the tables undefined, so software rewrites every table before it sets ``enable`` again. After the reset ends, the configuration unit drops words until the next ``cfg_in_first``, and its first reply carries ``cfg_out_first``. ``cfg_in_ready`` is high from the first edge after the release. The passing bus keeps running through a core reset.

While the bus reset is asserted the passing stages are cleared, and ``pass_out`` is zero from the second rising edge of ``bus_clk`` after ``bus_rst_n`` falls. The core domain keeps parsing through a bus reset.

In test mode (``test_mode`` = 1) the synchronizers are bypassed and the reset ports drive the resets directly, so the tester controls them.

Passing bus
-----------

``pass_in`` is registered at the south edge on ``bus_clk`` and again at the north edge, and ``pass_out`` is the second register. A word on ``pass_in`` at one edge appears on ``pass_out`` after the next edge, two edges in all.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write to an entry that a packet in flight reads
     - each state read sees the old or the new entry, both words together, as given above
   * - configuration access and a context's issue at one edge
     - the access takes the SRAMs, and the context issues in its next slot
   * - BIST start during traffic
     - every window accepted before it is parsed with the old tables and its vector sent, then the march runs
   * - table, enable or BIST access during a BIST
     - ``BUSY`` reply, nothing changes
   * - ``LIMIT`` write during a BIST
     - ``BUSY`` reply, ``LIMIT`` keeps its value
   * - ``LIMIT`` write while packets are in flight
     - each packet ends by one value that the register held while the packet was in the partition, as given under the partition registers
   * - ``START`` write while packets are in flight
     - each packet starts at a value that the register held between the acceptance of its window and the transfer of its vector, and a window accepted after the reply starts at the new value
   * - two contexts finishing
     - can't happen in one cycle, because contexts issue on alternate cycles. Vectors leave in window order
   * - six partitions offering complete vectors in one cycle
     - round robin, one vector a cycle, each partition's vectors in order
   * - ``vec_ready`` low
     - the output register and its skid stage hold, the assembly registers fill, each partition stops sending beats, then stops accepting windows when its contexts can't finish
