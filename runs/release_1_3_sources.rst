Release 1.3 sources
===================

Release 1.3 moves the ``ERROR_SNAPSHOT`` register of release 1.2 into the base sources. Commit
ae11b97 applied release 1.2's two patches (``eco/rtl.patch`` and ``eco/model.patch``) to
``rtl/`` and ``model/`` of release 1.2's commit d17db9b with ``patch -p1``. We checked once
that the head's ``rtl/`` and ``model/`` are exactly release 1.2's sources with those patches
applied and nothing else.

The reference is not the patched copy that release 1.2's build wrote under
``build/eco/src``. That copy's ``rtl/*/files.f`` point into the build folder and its
``model/`` holds byte-code, so a tree equal to it could not be built from a clean checkout.
The reference is a clean checkout of d17db9b with the two patches applied in place, and the
file lists keep their release 1.2 content (paths under ``rtl/``).

Commands
--------

Both trees are clean worktrees of their commits, outside the working tree. The head was
ae11b97 when this was run.

::

    git worktree add /work/wt/release_1_2 d17db9b
    git worktree add /work/wt/head ae11b97
    cd /work/wt/release_1_2
    patch -p1 < eco/rtl.patch
    patch -p1 < eco/model.patch
    cd /work/wt
    diff -r -x .git release_1_2/rtl head/rtl
    diff -r -x .git release_1_2/model head/model
    git diff --stat d17db9b ae11b97 -- rtl/slice/files.f rtl/top/files.f

Output::

    patching file rtl/top/ce_regs.sv
    patching file rtl/top/ce_top.sv
    patching file model/ce_model.py
    patching file model/gen_cases.py
    (diff of rtl/: no output, exit 0)
    (diff of model/: no output, exit 0)
    (git diff of the file lists: no output, exit 0)

Both patches applied without offset or fuzz. Each tree has 33 files under ``rtl/`` and
``model/``. Only ``.git`` was excluded, and a worktree has it at its root alone, so nothing
under ``rtl/`` or ``model/`` was left out. Both worktrees were removed afterwards.

Result
------

.. list-table::
   :header-rows: 1

   * - Compared
     - Result
   * - ``rtl/`` of ae11b97 against d17db9b with ``eco/rtl.patch``
     - identical
   * - ``model/`` of ae11b97 against d17db9b with ``eco/model.patch``
     - identical
   * - ``rtl/slice/files.f`` and ``rtl/top/files.f``, ae11b97 against d17db9b
     - identical (8 and 17 lines, paths under ``rtl/``)

The change from release 1.2's base is four files, 190 lines added and 8 removed
(``rtl/top/ce_regs.sv``, ``rtl/top/ce_top.sv``, ``model/ce_model.py``,
``model/gen_cases.py``). The testbench cases that the head's model writes are compared with
release 1.2's in CI (``make check-cases``). Not compared here: ``designs/``, ``tb/`` (locked),
and the layout and sign-off settings, which release 1.3 changes on purpose.
