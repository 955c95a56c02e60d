# Protocol scenarios

Each file is one directed test case taken from a counterexample of the Murphi
models in `model/murphi/`. The testbench replays the steps in order and checks
every expectation. The DUT is the device link or the cache controller, and the
other actors are testbench models.

| Line | Meaning |
|---|---|
| `# text` | Title, or a note that the testbench ignores |
| `run NAME` | The `make model` run whose counterexample this is |
| `fault TEXT` | What the broken design did in that counterexample |
| `check TEXT` | The property that the case checks |
| `step ACTOR ACTION` | One stimulus. For a cache command, `-> TEXT` gives the answer and state change the DUT must produce |
| `expect TEXT` | An outcome checked at the end of the case |

Link actors are `host` (the host model) and `device` (the RTL, driven through
its transport). Cache actors are `engine`, `media0`, `firmware` and `cache`
(the RTL). Frames are named F0, F1 and F2 and LBAs L0 and L1. Any free frame
may stand for them, and the testbench binds each name to the frame that the
first answer returns. Data versions are V0 (on the media at the start), V1 and
V2 (host writes in that order).
