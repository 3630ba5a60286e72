--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -174,7 +174,7 @@
 and one packet every two periods at any phase, beside any number of register
 writes up to the stream's capacity of 192 configuration words a period.
 
-.. list-table:: Packet outcomes
+.. list-table:: Packet outcomes of the ECO 2 build
    :header-rows: 1
 
    * - case
@@ -183,29 +183,42 @@
    * - complete register write to a defined address
      - written
      - no
-   * - register write to an undefined address
+   * - complete register write to 0x1C0 to 0x1FF (users 12 to 15)
      - discarded
-     - yes, when its payload word is taken
+     - no
+   * - register write to any other undefined address
+     - discarded
+     - yes, in the cycle in which its payload word is taken
    * - complete reference write
      - all 32 chips written
      - no
+   * - reference write header whose user field is 12 to 15
+     - its payload words are discarded until the next header
+     - no
    * - payload word outside a packet
      - discarded
-     - yes, each word
-   * - header before the current packet is complete
+     - yes, each word in the cycle in which it is taken
+   * - header before the current packet is complete, also one of a packet
+       for users 12 to 15
      - the incomplete packet ends; chips already queued are written
-     - yes, unless the packet was already counted
-   * - header of a reserved kind, or a reference write header whose user
-       field is 12 to 15
+     - yes, in the cycle in which the header is taken, unless the packet was
+       already counted
+   * - header of a reserved kind (2 or 3)
      - its payload words are discarded until the next header
-     - yes, once at the header
+     - yes, once in the cycle in which the header is taken
    * - reference payload word when the queue is full
      - that word and the rest of its packet, up to its 16th payload word, are
        discarded; chips already queued are written
-     - yes, once for the packet
-   * - stream reset while a packet is open
+     - yes, once for the packet, in the cycle in which that word is taken
+   * - stream reset while a packet is open, also one for users 12 to 15
      - as a header before completion
-     - yes
+     - yes, in the cycle in which the core sees the stream side in reset
+
+Release 1.3 counts the two packets for users 12 to 15 that ECO 2 leaves out:
+the register write when its payload word is taken and the reference write at
+its header, as a reserved kind. ECO 2 lets a 12-user part share the host
+software of the 16-user part, which writes those users too, without hiding
+the drops that show a fault of the link.
 
 Registers
 ---------
@@ -249,7 +262,8 @@
      - solve coefficient H, imaginary part, signed
 
 Every other address is undefined, including 0x1C0 to 0x1FF, which would
-belong to users 12 to 15. The host writes a page that is not in use
+belong to users 12 to 15. A complete write there is discarded without a
+count. The host writes a page that is not in use
 and the solve coefficients of that page's codes together with the page
 change. A reply of S symbols must start its last symbol by delay 447, so the
 block searches user u only up to delay 447 - 32 x (S - 1).
@@ -313,7 +327,7 @@
 packet drop is counted in the cycle that its word is taken, and a stream reset
 that closes an open packet counts its drop in the cycle that the core sees the
 stream side in reset. Up to two drops can fall in one cycle (a header that
-closes an open packet and is itself of a reserved kind), and a count that
+closes an open packet and is itself of kind 2 or 3), and a count that
 would pass 65,535 stops there. In a steady stream a set count stays at or
 below 512 a report, so only the packet count can reach its stop within one
 report interval (every payload word outside a packet is a drop).
