#!/usr/bin/perl
# ----------------------------------------------------------------------------
# edit.pl - one inverter before a register becomes a buffer
# ----------------------------------------------------------------------------
# edit.pl NETLIST > COPY
use strict;
use warnings;

# The read response's SLVERR bit, which an AXI read soon after reset shows
my $register = 'u_axi_regs.s_axi_rresp[1]';
my $depth_limit = 6;

# The netlist is read one statement at a time, because a match with captures
# on the whole text copies it each time.
local $/ = ';';
my @statements = <>;

# Cells and nets
my (%master, %statement_of, %inputs, %driver, %loads, %data_net);
for my $index (0 .. $#statements) {
    next unless $statements[$index] =~ /^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$/s;
    my ($cell_master, $name, $pins) = ($1, $2, $3);
    $name =~ s/^\\//;
    $master{$name} = $cell_master;
    $statement_of{$name} = $index;
    while ($pins =~ /\.(\w+)\(\s*([^()]*?)\s*\)/g) {
        my ($pin, $net) = ($1, $2);
        if ($pin =~ /^(X|Y|Q|Q_N|COUT|SUM|HI|LO|GCLK)$/) {
            $driver{$net} = $name;
            next;
        }
        push @{ $inputs{$name} }, $net;
        $loads{$net}++;
        $data_net{$name} = $net if $pin eq 'D';
    }
}

my ($flop) = grep { index($_, $register) == 0 && substr($_, length $register) =~ /^(\$\S*)?$/ } sort keys %data_net;
die "edit: no register $register\n" unless defined $flop;

# Nearest inverter in the logic before the D pin, then the one with fewest loads
my @front = ($data_net{$flop});
my %seen;
my @found;
for (my $depth = 0; $depth < $depth_limit && @front && !@found; $depth++) {
    my @next;
    foreach my $net (@front) {
        my $cell = $driver{$net};
        next unless defined $cell && !$seen{$cell}++;
        next if $master{$cell} =~ /__(s?e?df|dl)\w+_\d+$/;
        if ($master{$cell} =~ /__(clk)?inv_\d+$/) {
            push @found, [$cell, $loads{$net} // 0];
            next;
        }
        push @next, @{ $inputs{$cell} // [] };
    }
    @front = @next;
}
die "edit: no inverter within $depth_limit cells before $flop\n" unless @found;
my ($inverter) = map { $_->[0] } sort { $a->[1] <=> $b->[1] || $a->[0] cmp $b->[0] } @found;

# Same drive strength, output pin X in place of Y
my $old_master = $master{$inverter};
my ($drive) = $old_master =~ /_(\d+)$/;
my $new_master = "sky130_fd_sc_hd__buf_$drive";
for ($statements[$statement_of{$inverter}]) {
    s/\Q$old_master\E/$new_master/ or die "edit: $inverter not found again\n";
    s/\.Y\(/.X(/ or die "edit: $inverter has no Y pin\n";
}

print @statements;
print STDERR "edit: $old_master $inverter before $flop became $new_master\n";
