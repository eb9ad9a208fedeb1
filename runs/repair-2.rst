=============================================
Run repair-2: bench on a row that saves twice
=============================================

A row may save more than once before the row after it starts. With the
snapshot rules of ``repair-1`` the second save of row s took the other
store, and the restore of row s + 1 read store 0 whenever store 0 held row
s. For an even row the restore so took the first save's contexts, and the
two saves also held both stores, so that a save of another row had to wait.
The repaired RTL is that of ``fa7895f``; the old RTL is that of
``e0b58f9``.

Cause and repair
================

``cabac_snapshot`` chose the store of a save from the full flags alone
(store s mod 2 if empty, else the other), and its restore preferred store 0.
Neither looked at which of two snapshots of one row was newer. A save now
takes the store that holds a kept snapshot of its own row, and such a save
is ready while both stores are full. The reference model's snapshot front
follows, and the interface specification, section 3.4, says that a save
for a row whose snapshot is kept replaces that snapshot (review rows R40
and R41).

Test
====

The case of the sixth phase of ``tests/cases/snapshot.txt`` (that of two
saves without a block between them) cannot fail, since its two snapshots
are equal. A seventh phase chains two rows, 64 and 65. Each is initialized
or restored, decodes a luma 8x8 block, saves, decodes three more luma 8x8
blocks and saves again, and the next row restores only after the second
save and decodes a luma 8x8 block. The model's tests replay the phase with
a front that keeps the first save and see the block after each restore
change (56 instead of 153 bits read for row 64 with three engines).

On the old RTL both runs that read ``snapshot.txt`` fail in that phase, for
both blocks, at the block after the restore of row 65 (the even row 64's
snapshot)::

   test=config,file=config.txt,snapshot.txt,rotations=3  FAIL
     engine 1 phase 8 packet 3 (01b1fef312000000): state word 32fd3f46, expected 3002efc6 (range offset differ)
     engine 1 phase 8 packet 3: 56 bits consumed (4 words, offset 9, unread 191), expected 153

The odd row's restore takes the right store on the old RTL too, since its
second save lands in store 0. That its two saves differ is shown by the
model's test only.

Bench
=====

The bench before and after (``make bench`` and ``make
DESIGN=design_quad.json bench``):

.. table:: Bench runs

   ===============================  ==================  ==================
   Configuration                    ``e0b58f9``         ``fa7895f``
   ===============================  ==================  ==================
   Three engines, 12 runs           10 pass, 2 fail     12 pass, 19.1 s
   Four engines, 12 runs            10 pass, 2 fail     12 pass, 22.7 s
   ===============================  ==================  ==================

The new phase brings the ``config`` run to 27 phases and the third
``stalls`` run to 9, of the bench's 32. The times were taken on a loaded
machine. The workload figures are unchanged (859.1 Mbin/s an engine on the
three-engine block, 3,408.3 Mbin/s on the derivative).
