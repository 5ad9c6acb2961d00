# bad case of scripts/eco_changes.py: one base cell moved by a site, which an
# ECO may not do
s/^\(    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( \)5400 1080/\15616 1080/
